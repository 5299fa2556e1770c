Tile rebuilt on a third machine and signed off again
====================================================

With the build folder empty on a new machine, ``make NUM_THREADS=4 npu_tile-final npu_tile-abstract
build/npu_tile/final/npu_tile.clock`` at 24ac895 built the tile from its RTL. No file that the tile's
stages read differs from 8a342a5, and the tool versions print the same (Yosys 0.69+post, OpenROAD
26Q2). The tile then passed a full sign-off run at b4d94fa, whose tile configuration is that of
8a342a5::

  signoff run signoff/npu_tile.toml -j 6 --record --out build/signoff/npu_tile
  SIGNOFF PASS npu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Unlike the rebuild at 9d273fe, the stage figures do not repeat the 8a342a5 build from the global
route on. Synthesis, placement, scan and the clock tree match it to the last digit (clock tree +44.2
and +11.6 ps, 36,139 cells). The global-route stage's repair ends elsewhere:

=====================  ======================  ======================
Stage                  8a342a5 and 9d273fe     24ac895, this machine
=====================  ======================  ======================
Global route           +18.8, +9.1 ps          +6.8, +6.9 ps
Cells after repair     37,147                  37,513
Detailed route         0 markers, 1,955 s      0 markers, 1,747 s
Final, flow's SDC      +23.8, +6.7 ps          +23.2, -2.3 ps
Sign-off setup, SS     +23.8 ps                +23.2 ps
Sign-off hold, FF      +9.7 ps                 +5.2 ps
Clock slew             41.2 ps                 42.4 ps
Skew, port skew        37.0, 17.8 ps           40.2, 19.5 ps
IR drop                0.28%                   0.28%
Insertion from pin     251.9 to 286.1 ps       252.1 to 288.7 ps
=====================  ======================  ======================

We ran the global-route stage a second time on a copy of this build's clock-stage database, at the
same four threads, and it gave the same figures (+6.8 and +6.9 ps, 37,513 cells). The stage is
repeatable on this machine, so the difference lies in the tool as installed here, not in a run.

The flow's final report reads -2.3 ps of hold at FF on ``scan_in[0]`` into
``g_lane[0].u_lane.g_slot[1].storage[106]_reg/SI``. That is the flow's own SDC, which releases
``scan_en`` and sets no derate. Sign-off's four modes pass hold at every corner, worst +5.2 ps at FF.
The figures above replace the tile's rows in ``runs/signoff.csv``. The tile's views for the top
(the abstract LEF, the three Liberty views and the insertion file) were written from this build.
