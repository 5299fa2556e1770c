#!/usr/bin/env python3
"""Lists the supply grid's generated via arrays of a database by cut layer: rows, columns, cut size,
cut spacing and how often each is used. A diagnostic for the grid's via spacing (the deck's V6.S.1-2-3
wants 45 nm between V6 cuts); it judges nothing.

Usage: openroad -python -no_splash -exit scripts/list_grid_vias.py DATABASE.odb
"""
import collections
import os
import sys

import odb


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: list_grid_vias.py DATABASE.odb")
    if not os.path.isfile(sys.argv[1]):
        sys.exit(f"list_grid_vias: {sys.argv[1]} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    chip = db.getChip()
    if chip is None:
        sys.exit(f"list_grid_vias: {sys.argv[1]} holds no design")
    block = chip.getBlock()
    uses = collections.Counter()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() and box.getBlockVia():
                    uses[box.getBlockVia().getName()] += 1
    if not uses:
        sys.exit("list_grid_vias: no generated via on a supply net")
    rows = []
    for via in block.getVias():
        if via.getName() not in uses or not via.hasParams():
            continue
        params = via.getViaParams()
        rows.append((params.getCutLayer().getName(), via.getName(), params.getNumCutRows(),
                     params.getNumCutCols(), params.getXCutSize(), params.getYCutSize(),
                     params.getXCutSpacing(), params.getYCutSpacing(), uses[via.getName()]))
    print("cut  via                                 rows  cols  cut (nm)  spacing x, y (nm)  uses")
    for cut, name, cut_rows, cols, size_x, size_y, space_x, space_y, count in sorted(rows):
        print(f"{cut:4} {name:35} {cut_rows:5} {cols:5}  {size_x}x{size_y:<6} {space_x:4}, {space_y:<12} {count}")


main()
