Top clock tree: trunk, south band, drain captures and tck
=========================================================

The routed top of the fbb99d4 build missed the chip insertion limit: 551 to 702 ps root to flop at SS,
extracted, against 595 ps, with 151 ps of skew. Its ``tck`` tree also left 72 clock pins above 60 ps of
slew (485 ps at ``u_tap.u_done_sync.meta_reg``), and the top needed 9,067 hold buffers. The clock
stage (``flow/npu_top/clock.tcl``) was changed in four places and judged in trial clock stages on the
placed database of that build, then in the rebuild at 67d4670.

Trunk
-----

The trunk's stages were timed on the routed, extracted top (SS, func constraints)::

  clkbuf_trunk_entry/Y    34.6 ps     clkbuf_trunk_south/A   178.6 ps
  clkbuf_trunk_centre/A   56.5 ps     clkbuf_trunk_south/Y   242.2 ps
  clkbuf_trunk_centre/Y   99.6 ps     clkbuf_trunk_row_153   270.0 to 315.3 ps
  u_tile0 clk            347.4 ps     u_tile5 clk            342.3 ps

The row buffers cost 45 ps for the 115 um of wire that each drove. They are gone: each side buffer
drives both rows of its side. The budget in ``doc/plan.rst`` (section Clock tree) is built from
these stage delays.

South band
----------

The band's registers hung on row 0's tap through chains of up to six repeaters (row 0's tap sits at
y = 153 um on the spine, the band's west end at x = 9 um, y = 16 um), and ended 40 to 80 ps after
every other top register, so the balancing could only delay the rest towards them::

  clkbuf_hub_27 66 registers 707.6 to 724.0 ps, mean 719.1
  clkbuf_hub_28 66 registers 684.6 to 693.0 ps, mean 690.8

The band now branches off at the spine centre, runs down the spine through a BUFx24 every 100 um at
the trunk's width, and feeds a tap for each band group of at most 120 um. A first attempt fed it from
the south side buffer instead. That put 245 um more wire on the side buffer than on its northern
twin, moved the southern tile pins 54 ps late, and still left the band's hubs 50 to 100 ps late.

Drain captures
--------------

The hold buffers of the trial clock stage (9,081) were traced to the pins they serve:

============================================  =======
Endpoint of a hold chain                      Chains
============================================  =======
D pin of a top register fed by a tile output  3,589
Scan input of a top register                  2,844
D pin fed by top logic                        1,108
Input port buffer                             535
============================================  =======

A tile's drain outputs change 274 ps after its clock pin at SS (155 ps at FF, from the tile's Liberty
view), about when the top's registers are clocked, and 5% OCV on both 430 ps clock paths takes the
rest. The registers that capture a tile output now have hubs of their own, aimed 30 ps early. On the
same placement that took 366 of those chains away (3,223 left), and the scan-input chains stayed at
2,812. The rebuild, on its own placement, has 3,122 and 2,561. The rest of the tile-output chains need a larger lead or a later drain flop in the tile, and
the scan-input chains need chains ordered within clock leaves; neither is done.

tck and reg_clk
---------------

One ``tck`` leaf in the spine (``clknet_4_1__leaf_tck``) drove four TAP registers and the TAP's
negative-edge inverter in the south band, 383 um away. After the tree builder, every leaf of ``tck``
and ``reg_clk`` whose sinks span more than 100 um is cut into groups of at most 60 um, and each group
but the nearest gets a copy of the leaf's driver beside it, fed through a repeater every 60 um.

Results
-------

Clock stage estimates at SS (placement parasitics, clock wires at M5), from the stage's own lines:

================================  ==============  ==================  ==================  =============
Build                             Tile pins (ps)  Top registers (ps)  Top registers FF    Hold buffers
================================  ==============  ==================  ==================  =============
fbb99d4                           378.1 to 378.4  621.3 to 724.0      417.3 to 503.9      9,067
Trial, trunk and band             368.0 to 368.3  609.0 to 655.3      413.6 to 463.9      9,081
Trial, with drain captures        368.0 to 368.3  585.7 to 658.5      404.4 to 464.6      8,926
67d4670 rebuild                   368.0 to 368.3  584.1 to 658.8      405.6 to 457.7      8,569
================================  ==============  ==================  ==================  =============

Routed and extracted at SS (``scripts/check_clock_tree.tcl``, ``make check-clock-top``), with the
routed tile of the fbb99d4 build at 225.0 to 313.1 ps from its pin::

  npu_top: tile pins 310.2 to 324.5 ps (latest u_tile6/clk)
  npu_top: own registers 538.3 to 620.9 ps (latest gen_row[1].u_merge.above_data[63]_reg/CLK)
  npu_top: root to flop 535.2 to 637.6 ps with the tile's 225.0 to 313.1 ps, skew 102.3 ps
  FAIL clock_tree: root-to-flop insertion 637.6 ps, limit 595
  FAIL clock_tree: root-to-flop skew 102.3 ps, limit 100

===========================  ===============  ===============  ===============  ==========
Build, routed and extracted  Tile pins (ps)   Top registers    Root to flop     Skew (ps)
===========================  ===============  ===============  ===============  ==========
fbb99d4                      326.0 to 332.8   571.8 to 701.7   551.0 to 701.7   150.7
67d4670                      310.2 to 324.5   538.3 to 620.9   535.2 to 637.6   102.3
===========================  ===============  ===============  ===============  ==========

The top's registers now sit inside the tiles' window, so the chip's latest flop is a tile flop: the
tile pin at 324.5 ps plus the tile's 313.1 ps. The trunk came out about 20 ps faster, not the 45 ps of
the row stage, because each side buffer now drives both rows' wires and the centre buffer also drives
the band's branch. The tile pins spread over 14 ps. Why the spread grew from 7 ps was not examined. With the tile's next tree (260 to 295 ps in its
clock-stage estimate, ``runs/npu_tile_closure.rst``) the chip would reach about 620 ps, so the trunk
still has to lose about 30 ps: a repeater in the 230 um wires from the centre to the side buffers,
and a trunk on M7 only, are the next steps.

Trunk on M6 and M7, rows by name, port buffers (00ae88e)
--------------------------------------------------------

The routed trunk of the 67d4670 build was read net by net from its wires. Every trunk net lay on M4
and M5 (``clknet_clkbuf_trunk_centre`` 458 um of M5 and 24 um of M4, the side nets 229 um of M5 and
66 to 78 um of M4), since the clock layers ran from M4 up and the router takes the lowest free layer.
M6 has 0.6 times M5's resistance per micron in the platform's table. Three changes followed:

- Clock nets are routed on M6 and M7 only, and the clock stage estimates clock wires on M6.
- A register of row r's merge, broadcast or status stage hangs on row r's tap when it lies within 0.6
  row pitches of it; by distance alone, row 1's merge entries near the channel above had gone to
  row 2 on the other side buffer. A first trial that assigned every such register by its name put
  row 0's MBIST fail flags, which placement spreads up the spine, on hubs up to 400 um from their tap,
  which ended at 710 ps; the distance bound keeps those on the nearest row.
- ``tck`` and ``reg_clk`` get a buffer beside their port in front of the tree's root once the trees
  are built. Placed before the tree, the buffer was cloned by the tree builder.

A trial clock stage and global route on a copy of the 67d4670 build's scan-stitched top, and the
clock stage of the build at 00ae88e on the new tile, gave (SS, placement parasitics, the stage's own
lines)::

  trial:  tile clock pins 305.5 to 305.7 ps, top registers 523.1 to 590.8 ps (target 574.8 ps)
  build:  tile clock pins 305.7 to 305.9 ps, top registers 515.2 to 591.5 ps (target 574.9 ps)
  build:  root to flop through the tiles 515.2 to 592.0 ps (tile 251.9 to 286.1 ps)

=============================  ==============  ==================  ==============  ==================
Clock stage                    Tile pins (ps)  Top registers (ps)  Hold buffers    Global route
=============================  ==============  ==================  ==============  ==================
67d4670 build                  368.0 to 368.3  584.1 to 658.8      8,569           no overflow
Trial, 00ae88e on 67d4670      305.5 to 305.7  523.1 to 590.8      9,288           no overflow, M6 1.3%
00ae88e build, new tile        305.7 to 305.9  515.2 to 591.5      10,068          no overflow
=============================  ==============  ==================  ==============  ==================

The clock nets on M6 and M7 left global routing without overflow (M6 at 1.3% and M7 at 10.7% of
their capacity in the trial). The hold buffers rose by 700 to 1,500, which was not examined.
The clock stage estimates every clock wire on one layer (M5 for the 67d4670 build, M6 now), so part
of the 62 ps at the tile pins is the estimate's own change. The routed and extracted figures below
decide.

Band fixpoint and trunk repeater (5a96e62)
------------------------------------------

Three clock stages on the scan-stitched top of the build at fa081ff (synthesis, floorplan, placement
and scan stitching by make from an empty build folder, on the tile rebuilt at 9d273fe), SS and FF,
placement parasitics, the stage's own lines and ``5_cts.rpt`` after its repair:

=================================  ==============  ==================  =======  =======  =========
Clock stage                        Tile pins (ps)  Top registers (ps)  Setup    Hold     Hold bufs
=================================  ==============  ==================  =======  =======  =========
fa081ff, band rule in one pass     305.7 to 305.9  519.3 to 603.4      +3.4     -15.2    1,523
fa081ff with a trunk repeater      302.7 to 302.9  516.4 to 589.6      +3.7     -14.9    2,217
5a96e62, fixpoint and repeater     302.7 to 302.9  513.9 to 588.8      +8.0     +7.8     2,498
=================================  ==============  ==================  =======  =======  =========

At FF the tile pins moved from 220.0 to 212.3 ps with the repeater. The one-pass rule hung 134
registers on the band, among them ``u_registers.retired[0][16]_reg`` at 57.8 um, but not the scan
lockup latch ``scan_lockup_1_0`` beside it at the west edge, which that register feeds: the latch
stayed on row 0's tap behind five repeaters from the spine, 67 ps later at FF than its launch, and
the repair left it at -15.2 ps. Applied until nothing more joins, the rule hangs 716 registers within
30 um above the band on it, and the stage's hold is met. The middle row is the trial run by hand in
a scratch folder on a copy of the same ``4_scan.odb``; the other two are ``make npu_top-cts``.
