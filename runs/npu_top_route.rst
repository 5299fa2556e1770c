Top scan, clock tree and routing
================================

The top was placed again on tile views written from the tile's global-route database, so that the
tile's timing arcs carry its clock tree (``TILE_ABSTRACT_DB=build/npu_tile/6_grt.odb
TILE_CLOCK_BUILT=1``), and taken through the back-end stages from there. The sign-off run reads views
of the routed tile, whose insertion is 18 to 27 ps shorter (225 to 313 ps against 243 to 340 ps).
Stages ran at four threads, detailed routing at eight.

Placement
---------

With the tile's clock insertion in its views and the clocks still ideal, every path out of a tile
looks about 290 ps late, and placement's repair chased those paths. The top's own drain merge stages
then missed by 63 ps at placement, which the clock-tree stage repaired.

=============================  ==========  ==========  ==========
Tile views                     WNS SS      TNS         Cells
=============================  ==========  ==========  ==========
Placed tile, ideal clock       +19.4       0           45,425
Tile with its clock tree       -63.3       -2,554      44,863
=============================  ==========  ==========  ==========

Scan
----

The top's 10,405 scan flops on ``clk`` and ``reg_clk`` are cut into eight placement-ordered segments
of 1,300 or 1,301 flops. Chain i runs from ``scan_in[i]`` through segment i and chain i of tiles 0 to
7 to ``scan_out[i]``, so each chip chain holds 7,724 to 7,733 flops. The 170 flops of the TAP run on
``tck``, which stands still in shift, and stay off the chains.

- 73 lockup latches (``DLLx1``, open while the launching clock is low): one ahead of every tile, one at
  each ``scan_out`` port buffer, and one where chain 0 passes from its 56 ``reg_clk`` flops to ``clk``.
- No segment ends on a synchronizer's first stage.
- Scan wire is 4.5% of signal wire at the half-perimeter estimate after stitching. About 18 mm of it
  are the hops between tiles, including the 700 um from tile 3 at the head of the left column to tile
  4 at the foot of the right one.
- In shift mode with ideal clocks no path missed. Hold into the latches was +54.0 ps at SS and +19.4 ps
  at FF.
- A shift simulation of a netlist written after stitching, with each tile as a model of its chains,
  shifted every chain in its stated length and polarity (27 minutes in Icarus).

At the core period the links from tile to tile missed setup by up to 208 ps, since the link from tile
3 to tile 4 crosses the die. Only shift runs these links, at 10 ns, so the flow SDC leaves out their
setup, and sign-off times them in shift mode.

Clock tree
----------

The tree follows the plan. A BUFx24 trunk runs from the west ``clk`` pin to the spine centre, then to
a buffer halfway between the two rows on each side and on to a buffer at every row, so all eight tile
clock pins are equally far from ``clk``. Each tile pin has its own LVT BUFx8 beside it. The top's
registers hang on a register tap per row, built by the tree builder, and each of the 68 clock gates
of ``clk`` drives leaf buffers of the flow's own. Taps and gates are then delayed so that the top's
registers arrive with the tiles' registers (tile pin plus the tile's mean insertion).

Three causes of skew were found in the first trees and fixed in turn:

- The stock tree builder padded the free registers with about 22 delay buffers (about 530 ps) to meet
  its slowest gated branch, so the top's sinks were moved to taps of the flow's own.
- Given gated nets with ``-clk_nets``, the tree builder cloned the driver of any gate whose registers
  lie apart, and the cloned nets got no tree (78 registers above 900 ps). The gates now get leaf
  buffers of their own and are never handed to the tree builder.
- Repeaters halfway between rows gained nothing, since a BUFx24's own delay at SS is about that of the
  wire it saves. The equidistant trunk matches the tile pins at both corners with no delay buffers.

Arrival at SS, placement parasitics with clock wires on M5, no derate, from the stage log:

=============================  ==================  ==================  ==================
Tree                           Tile clock pins     Top registers       Root to flop, flat
=============================  ==================  ==================  ==================
First trunk, row taps          432 to 484          559 to 956          956
BUFx24 trunk, own gate leaves  378 to 400          646 to 863          863
Equidistant trunk (final)      388 to 395          655 to 729          734
=============================  ==================  ==================  ==================

The flat figure adds the tile's own 243 to 340 ps to its pin. It misses the 595 ps limit by 139 ps,
because the trunk alone takes about 340 ps to a row at this estimate, against the plan's 200 ps for
the whole path to a tile pin. The placement estimate cannot see a double-width trunk on M7, so the
routed figure is the one that counts.

Hold repair stopped at its buffer limit on the first full runs of the stage::

  [INFO RSZ-0046] Found 8796 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 14174 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

The tree is balanced at SS with delay buffers, whose delay scales between corners unlike the wire's.
At FF the top's registers spread from 425 to 550 ps, and the wire-heavy branches in the west of the
south band (``u_registers`` and ``u_output``) end late, so most misses are scan links between
neighbouring flops on different branches. Hold is therefore not repaired in this pass (hold margin
-1000 ps in ``flow/npu_top/backend.tcl``), and every miss stands in sign-off's record. The next
revision of the tree must balance at FF as well, with fewer delay chains.

Global route
------------

Global route on M2 to M7 (M2 derated to half, M3 by 0.3, the rest by 0.2) needed extra iterations
to clear its overflow and ended with none on any layer, so the spine carries the broadcast, the merged
drain bus and the MBIST flags. Over the whole die, where M1 to M6 are blocked over the tiles::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1431920        210992           14.73%             0 /  0 /  0
  M3             2358670        676088           28.66%             0 /  0 /  0
  M4             2122692        234244           11.04%             0 /  0 /  0
  M5             1948564        518153           26.59%             0 /  0 /  0
  M6             1625201          8232            0.51%             0 /  0 /  0
  M7             1456979        144494            9.92%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1127919 um

Usage was not mapped over the spine alone. Setup repair on the routes' parasitics took 14 minutes
and left 3.8 ps on two endpoints.

=============================  ==========  ==========  ==========  ==========  ==========
Stage                          WNS SS      Hold FF     Overflow    Cells       Area (um2)
=============================  ==========  ==========  ==========  ==========  ==========
Placement                      -63.3       -8.3        --          44,863      262,812
Scan stitching                 -70.8       +2.3        --          45,589      n/a
Clock tree and setup repair    +8.5        -137.6      --          46,878      263,231
Global route and setup repair  -3.8        -179.4      0           47,011      263,255
=============================  ==========  ==========  ==========  ==========  ==========

Detailed route
--------------

The first detailed route (eight threads) went from 12,847 markers to 24 in six iterations and was
stopped in its seventh, on stubborn tiles, for lack of session time. The router writes nothing before
it ends, so ``flow/lib/route.tcl`` now stops after iteration 9 and writes its database, and the few
markers left go to the ECO stage. The second run, on the same global-route database and at the same
thread count, repeated the first one's counts and ended at 18 markers (107 minutes of routing, 33 GB
peak)::

  [INFO DRT-0199]   Number of violations = 12847.   (iteration 0, 35.2 min)
  [INFO DRT-0199]   Number of violations = 1156.    (iteration 1, 35.9 min)
  [INFO DRT-0199]   Number of violations = 533.     (iteration 2, 8.8 min)
  [INFO DRT-0199]   Number of violations = 43.      (iteration 3, 3.5 min)
  [INFO DRT-0199]   Number of violations = 24.      (iterations 5 and 6)
  [INFO DRT-0199]   Number of violations = 18.      (iterations 7 to 9, stubborn tiles)
  Viol/Layer          M3     M5     M6
  Metal Spacing        6      0      0
  Rect Only            0      9      3

The 18 markers are of two kinds:

- Rectangle-only shapes where the double-width trunk wires (non-default rule ``clock_trunk``) of
  ``clk`` and ``clknet_clkbuf_trunk_centre`` turn or meet a via on M5 and M6: three at the ``clk`` pin
  on the west edge (y = 496 um) and three each at two turns of the trunk over the spine (x = 171 um,
  y = 551 and 725 um). The rule wants every shape on these layers to be a rectangle, and the router
  leaves an L where a wide wire joins a narrower via enclosure.
- Six spacing markers on M3 between a signal wire and a VSS via stack of the top's grid over the
  spine (x = 155 to 177 um).

Fill placed 2,009,866 filler cells, and the filled database is 583 MB. The reason for so many was
not examined (the filler masters and their mix were not counted).
