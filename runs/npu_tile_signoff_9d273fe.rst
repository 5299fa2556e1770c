Tile rebuilt from an empty build folder and signed off again
============================================================

On a new machine, with an empty build folder, ``make NUM_THREADS=4 npu_tile-final npu_tile-abstract
build/npu_tile/final/npu_tile.clock`` at 9d273fe built the tile from its RTL: synthesis, floorplan,
placement, scan, clock tree, global route, detailed route (8 threads), final views, GDS, the three
Liberty views and the LEF, each corner's view in a session of its own, and the clock-insertion file
that the top's clock stage reads. No file that the tile's stages read differs between 8a342a5 and
9d273fe, nor up to the commits that built the top after it (``git log 8a342a5.. -- rtl/npu_tile.sv
rtl/tile_*.sv rtl/npu_sram_*.sv rtl/npu_clock_gate.sv flow/lib flow/npu_tile constraints/npu_tile
signoff/npu_tile.toml`` lists nothing).

``signoff run signoff/npu_tile.toml -j 6 --record --out build/signoff/npu_tile`` on that build gave::

  SIGNOFF PASS npu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its 14 figures to ``runs/signoff.csv`` unchanged, byte for byte. Every stage figure repeats
the 8a342a5 build (``runs/npu_tile_signoff_8a342a5.rst``):

=====================  ==========  ==========  ==========================================
Stage                  Setup (ps)  Hold (ps)   Other
=====================  ==========  ==========  ==========================================
Clock tree             +44.2       +11.6       36,139 cells
Global route           +18.8       +9.1        no overflow, 30 s route, 181 s repair
Detailed route         n/a         n/a         0 markers, 1,955 s at 8 threads
Final, extracted       +23.8       +6.7        37,147 cells, 55% utilization
=====================  ==========  ==========  ==========================================

Sign-off figures: setup +23.8 ps at SS and hold +9.7 ps at FF in all four modes, clock slew 41.2 ps,
skew 37.0 ps, port skew 17.8 ps, IR 0.28%, power 62.4 mW (53.3 mW of it the SRAMs), DRC and LVS
clean, 0 router markers, mutants 93.3% and 95.0% (control), coverage 99.4% of lines and 99.3% of
branches. The clock insertion from the tile's pin is 251.9 to 286.1 ps at SS
(``scripts/check_clock_tree.tcl``). The fakeram views are typical only, so every figure that crosses
a macro is an estimate.
