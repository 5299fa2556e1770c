#!/usr/bin/env python3
import collections
import os
import re
import sys

import odb

MAX_SLVT_PCT = 35.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


def fail(message):
    print(f"FAIL vt_share: {message}")
    sys.exit(1)


# Standard cells by flavour, without taps, fill, decap or macros. Hardened
# blocks are kept by name so that a top can count its tiles' cells too.
def count(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        fail(f"{path} cannot be read")
    block = db.getChip().getBlock()
    cells = collections.Counter()
    blocks = collections.Counter()
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            blocks[master.getName()] += 1
            continue
        if master.getType() in PHYSICAL_ONLY:
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if match:
            cells[match.group(1)] += 1
        else:
            unknown.append(master.getName())
    if unknown:
        fail(f"{block.getName()}: {len(unknown)} cells of no known flavour, such as {unknown[0]}")
    if not cells:
        fail(f"{block.getName()}: no standard cells in {path}")
    return block.getName(), cells, blocks


def report(name, cells):
    total = sum(cells.values())
    shares = {flavour: 100.0 * cells[flavour] / total for flavour in FLAVOURS}
    print(f"{name}: {total} cells, " + ", ".join(f"{FLAVOURS[key]} {value:.1f}%" for key, value in shares.items()))
    return shares["SL"]


levels = [count(path) for path in sys.argv[1:]]
if not levels:
    fail("no database given (openroad -python -exit scripts/check_vt_share.py DB ...)")

faults = []
for name, cells, _ in levels:
    slvt = report(name, cells)
    if slvt > MAX_SLVT_PCT:
        faults.append(f"{name} has {slvt:.1f}% SLVT cells, limit {MAX_SLVT_PCT:g}%")

# Whole chip, where a top and the blocks it places were both given
known = {name: cells for name, cells, _ in levels}
for name, cells, blocks in levels:
    placed = {block: number for block, number in blocks.items() if block in known}
    if placed:
        chip = collections.Counter(cells)
        for block, number in placed.items():
            for flavour, value in known[block].items():
                chip[flavour] += number * value
        slvt = report(f"{name} with {sum(placed.values())} blocks", chip)
        if slvt > MAX_SLVT_PCT:
            faults.append(f"{name} with its blocks has {slvt:.1f}% SLVT cells, limit {MAX_SLVT_PCT:g}%")

for fault in faults:
    print(f"FAIL vt_share: {fault}")
sys.exit(1 if faults else 0)
