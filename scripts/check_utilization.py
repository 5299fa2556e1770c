#!/usr/bin/env python3
import os
import sys

import odb

# The specification puts the tile at 52%. Two points either way cover the
# rounding of the outline to the site and row grid and the buffers that the
# clock tree and repair add; anything further means the outline is wrong.
BAND_PCT = (50.0, 54.0)
LEFT_OUT = ("CORE_SPACER", "ENDCAP")


def fail(message):
    print(f"FAIL utilization: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("give exactly one tile database (openroad -python -exit scripts/check_utilization.py DB)")
path = sys.argv[1]
if not os.path.isfile(path):
    fail(f"{path} is missing")
db = odb.read_db(odb.dbDatabase.create(), path)
if db is None or db.getChip() is None:
    fail(f"{path} cannot be read")
block = db.getChip().getBlock()

# AREAS
# Cells, taps and macros over the core, without fill and decap
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu ** 2
areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in LEFT_OUT:
        continue
    kind = "macros" if master.isBlock() else "taps" if master.getType() == "CORE_WELLTAP" else "cells"
    areas[kind] += master.getWidth() * master.getHeight() / dbu ** 2
if core_area <= 0 or areas["cells"] == 0 or areas["macros"] == 0:
    fail(f"{block.getName()}: core {core_area:.0f} um2, cells {areas['cells']:.0f} um2, macros {areas['macros']:.0f} um2")

utilization = 100.0 * sum(areas.values()) / core_area
print(f"{block.getName()}: utilization {utilization:.1f}% of a {core_area:.0f} um2 core "
      f"(cells {areas['cells']:.0f}, taps {areas['taps']:.0f}, macros {areas['macros']:.0f} um2)")
if not BAND_PCT[0] <= utilization <= BAND_PCT[1]:
    fail(f"{block.getName()} at {utilization:.1f}%, outside {BAND_PCT[0]:g} to {BAND_PCT[1]:g}%")
