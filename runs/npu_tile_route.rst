Tile scan, clock tree and routing
=================================

The placed tile (outline 145.8 x 218.7 um, 52% of the core) was taken through the back-end stages
with ``make npu_tile-final``: scan stitching, clock tree with repair at SS and FF, global route with
repair, detailed route and fill, then the final views and the GDS. Stages ran at four threads,
detailed routing at eight. SRAM timing comes from the typical-only fakeram views with a 10% derate,
so every figure that crosses a macro is an estimate.

Scan
----

The 6,425 scan flops are cut into eight bands of equal count from south to north. Each chain runs
east through the lower half of its band and back west through the upper half, in 4 um columns, so it
starts and ends near the scan pins. Every flop inverts, since SDFH has only QN. The stage also buffers
every port, because sign-off wants a buffer between each switching port and the logic.

======================================  =====================================================
Figure                                  Value
======================================  =====================================================
Chain lengths                           803 (chains 0 to 6), 804 (chain 7)
Scan wire, half-perimeter estimate      3.87% of signal wire (limit 6%)
Scan shift simulation                   all eight chains shift in their length, chain 7 true
                                        and the others inverted, as described
======================================  =====================================================

Clock tree
----------

The tree builder splits the clock net into a tree for the 58 clock gates and one for the 1,700 free
registers, and pads the free tree with a chain of delay buffers until it matches the gated branches::

  [INFO CTS-0011]  Clock net "clk_regs" for registers has 1700 sinks.

The first trees missed the 350 ps insertion limit. Three causes were found and fixed in turn:

- The SDC drove ``clk`` with the fabric's ``BUFx4_ASAP7_75t_R``, whose 74 ps slew cost 28 ps at every
  sink. The tile's clock pin is driven by a leaf of the top's LVT tree, so the constraints now give it
  ``BUFx8_ASAP7_75t_L``.
- The SRAM clock pins, joined after the tree to the nearest register leaf, arrived up to 80 ps late.
  A fakeram clock pin is 25 fF, and the nearest leaf buffer could be 90 um away, so the long wire
  carried the pin's load. Each SRAM now gets its own buffer beside its pin, fed from the net above
  the nearest leaf.
- The delay-buffer chain overshot the gated branches by about one buffer (27 ps). The clock stage
  takes buffers out of the chain while the free branch ends more than half a buffer after the gated
  ones.

Insertion at SS from the ``clk`` pin to every flop and SRAM clock pin, placement parasitics with clock
wires on M5, from ``scripts/check_clock_tree.tcl`` except the first row:

=============================================  ==================  =========
Tree                                           Insertion (ps)      Skew (ps)
=============================================  ==================  =========
Clock pin on the fabric's BUFx4                304 to 420          116
Clock pin on an LVT BUFx8                      276 to 392          116
SRAM buffers at their pins                     256 to 381          125
Surplus delay buffer taken out (final)         231 to 327          97
=============================================  ==================  =========

Hold repair at FF with a 10 ps margin (the block's own few ps and 4 to 6 ps for flat timing at the
top) added 4,960 buffers after the tree and 434 after global route, mostly on scan paths::

  [INFO RSZ-0032] Inserted 4960 hold buffers.

Routing
-------

The first detailed route stopped in its first iteration::

  [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[0\].u_bank.macro_data\[2\] in worker of
  routeBox ( 15960 0 ) ( 19950 3990 ).

All 35 such errors lay at the pin edges of SRAMs placed at y = 1.08, 133.38 and 175.5 um, and none at
y = 43.2 um. The fakeram pins are 24 nm squares on M4, on the M4 track grid of the macro. M4 tracks
are 0.048 um apart from 0.012 um, so a macro whose origin is not a multiple of 0.048 um has its pins
between tracks, and the router finds no access. The floorplan now puts every macro origin on a
multiple of 2.16 um, where the M4 tracks meet the rows.

Global route, M2 to M6 with M2 derated to half, found no overflow (M3 the fullest at 40%).

With the macros on the track grid the router found access for all 984 macro pins and every cell pin,
and the second detailed route converged in five iterations at eight threads (77.5 minutes, 18.6 GB
peak)::

  [INFO DRT-0199]   Number of violations = 9751.     (iteration 0, 27.3 min)
  [INFO DRT-0199]   Number of violations = 1258.     (iteration 1, 30.7 min)
  [INFO DRT-0199]   Number of violations = 841.      (iteration 2, 12.8 min)
  [INFO DRT-0199]   Number of violations = 11.       (iteration 3, 6.3 min)
  [INFO DRT-0199]   Number of violations = 0.

Iteration 0 left mostly end-of-line keep-out and spacing markers on M2 and M3 (3,250 and 1,528 on M2).
The routed wire is 411 mm, half of it on M3, with 404,000 vias.

The stage then stopped after fill, in its own wire-length sum, which read a 64-bit length as a
pointer. The sum was taken out (the routing check gives the wire length) and the fill and report steps
were run again on the saved database before fill.

Final timing
------------

The first final report read WNS +263.9 ps at SS and hold -44.6 ps at FF. Its nets carried pin loads
only: the extractor's corner is not one of the timing corners, so the extracted parasitics reached
neither. The final stage now reads the SPEF into each corner, as sign-off does.

Two SRAM write-data inputs then missed hold by up to 6.6 ps at FF. An ECO stage on the routed database
(``flow/lib/eco.tcl``, ``make npu_tile-eco``) was written for them. Its first run extracted the
parasitics in its own session, which drops the router's patches from the database, and its detailed
route then stood at 918,168 markers at 60% of its first iteration, so it was stopped.

The stage was reworked after the first full sign-off run, whose misses it now also takes on:

- Extraction runs in a session of its own (``flow/lib/extract.tcl``, ``7_route.spef``), and the ECO
  reads the routed database as the router left it.
- Clock slew. All 21 register clock pins over 60 ps at TT hang on one leaf buffer,
  ``clkbuf_leaf_67_clk_regs``, whose 25 registers lie across 143 um of the tile (the worst sink saw
  108 ps). A second leaf, ``clkbuf_leaf_0_clk_regs``, spans 132 um at 59.7 ps. Every leaf whose
  sinks span more than 100 um is cut into groups of at most 60 um, and each group but the nearest gets
  a copy of the leaf buffer beside it, driven from the leaf's own input, so no register gains a stage.
  This made 9 copies.
- IR drop. The worst drops (4.35 mV on VDD, 4.13 mV on VSS) are at BUFx16f SRAM clock buffers that sit
  beside a macro's side edge, where the M5 strap nearest the macro is cut by the halo and the cell's
  rails run about 4 um to a whole strap. The 14 such buffers move one strap pitch (5.4 um) away from
  the macro along their row.
- Slew and hold. repair_design found the 2 slow nets and added 4 buffers; hold repair at the block's
  10 ps margin found 310 endpoints (worst -26.3 ps, a scan input, once the clock copies were in) and
  added 354 buffers.
- Nets whose pins changed, or whose cells moved or were resized, lose their wires, and so do nets
  named in the route's markers: 697 nets in all, with 367 new cells.

Its detailed route (eight threads, 21 GB) did not keep to those nets. It worked over the whole tile in
every iteration, as the full route does, and ended in an error in its third::

  [INFO DRT-0199]   Number of violations = 916.   (iteration 0, 23.6 min)
  [INFO DRT-0199]   Number of violations = 412.   (iteration 1, about 24 min)
  [ERROR DRT-1231] Pin g_lane\[6\].u_lane.g_slot\[0\].storage\[10\]_reg/SI does not have access point

Whether the ECO had touched that pin's net was not checked (the run wrote no database). The known
way round the error is to destroy that net's wires as well and route again, which costs another hour at this rate, so the ECO
stays out of the chain to the final views in this pass. Detailed placement legalized all 381 new and
moved cells (0.2% more area), and whether they cure the clock slew and the IR drop is not yet
known, since nothing after the route was run. The final views come from the routed database without
the ECO, and the tile's four misses stand in sign-off's record. A full route of the tile takes 77
minutes, so putting the leaf split and the SRAM buffer placement into the clock stage and routing
again is the likely cheaper course.

=============================  ==========  ==========  ==========  ==========  ==========
Stage                          WNS SS      Hold FF     Overflow    Cells       Area (um2)
=============================  ==========  ==========  ==========  ==========  ==========
Placement                      +57.5       -0.5        --          28,320      16,068
Scan stitching                 +51.8       +3.0        --          28,950      16,155
Clock tree and repair          +32.1       -1.0        --          34,664      16,795
Global route and repair        +12.4       +1.4        0           35,100      16,826
Detailed route, extracted      +25.0       -6.6        0 DRC       35,100      16,826
=============================  ==========  ==========  ==========  ==========  ==========

The flow's figures come from its own SDC, which leaves ``scan_en`` free and has no derate. Sign-off's
figures, with 5% OCV in each mode, are in ``runs/npu_tile_signoff.rst``.
