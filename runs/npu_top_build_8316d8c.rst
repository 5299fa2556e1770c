Top flow mended at 8316d8c, tile rebuilt, top laid out again from its synthesis (unfinished)
=============================================================================================

This machine started with an empty build folder. We rebuilt the tile, mended the causes of the
9fe80ab layout's misses in the top's flow, and started ``make NUM_THREADS=4 npu_tile-abstract
npu_top-final`` at 8316d8c. The layout had not reached its ECO stage when this record was written,
so no sign-off run was made on it. The last finished layout of the top stays the 9fe80ab one
(``runs/npu_top_build_9fe80ab.rst``), and every figure of the README comes from it.

Tile
----

``make NUM_THREADS=4 npu_tile-final npu_tile-abstract build/npu_tile/final/npu_tile.clock`` at
71cf926 gave the 24ac895 build to the last digit: global route +6.8 and +6.9 ps, 37,513 cells, 0
router markers, final stage +23.2 and -2.3 ps on the flow's SDC, clock 252.1 to 288.7 ps from the
pin (``runs/npu_tile_signoff_24ac895.rst``). The route took 2,522 s, against 1,747 s there, with
other sessions on the machine. The tile's views were then written again with the new abstract LEF
(below), and the three Liberty views came out the same to the byte.

Tile pins reached from the edge (LVS short, router markers)
-----------------------------------------------------------

``write_abstract_lef -bloat_occupied_layers`` covers M1 to M6 of the tile with one obstruction
each, pins included. The router reached the M4 edge pins from inside that obstruction and ran wires
along the edge over the pins, which made the LVS short at tile 3 (9fe80ab) and at tile 2
(ea94720). ``flow/lib/abstract.tcl`` now cuts the pin layer's obstruction back around each signal
pin, for the tile's abstract and for the top's own. M3, M5 and M6 stay covered to the edge, so a
pin can be reached only on M4 from outside the tile, and the strips between the pins stay
obstructed.

The first cut-back was the minimum M4 spacing, 24 nm. The top's route stage then stopped in pin
access::

  [ERROR DRT-0073] No access point for u_tile0/clk (npu_tile).
  [ERROR DRT-0073] No access point for u_tile4/clk (npu_tile).

The router takes an obstruction as wide metal, and M4's spacing table asks 72 nm from wide metal.
The cut-back is now the layer's spacing for the obstruction's own width (72 nm on M4). With it the
router's pin access step on the top's floorplan found access points for the pins of every unique
instance, tiles included (DRT-0078 and DRT-0081, no DRT-0073). We checked the routed tile's DEF
against the new LEF: of its M4 shapes, none of another net lies inside a cut-back (693 shapes of
the pins' own nets do), and 8 wires of neighbouring pins' nets end exactly on a cut-back's edge,
from which the router keeps the wide-metal spacing. The tile's M3 and V3 shapes at the pin ends
stay under the M3 obstruction.

Register names through synthesis (``rtl``)
------------------------------------------

synth's memory pass merged the write ports of ``u_requant.partial_1`` (four tokens of two 28-bit
halves) into wide ports, and ``opt_mem_widen`` then made the array two words of 112 bits. Alone,
the requantizer keeps four words of 56, which is what sign-off reads from the RTL. The top now maps
its register arrays to flops ahead of synth with ``memory -nowiden`` (``flow/npu_top/setup.tcl``).
The synthesis takes 71 s, has 111 more cells (41,494) and the same 10,600 registers, and only the
``partial_1`` names change. ``signoff run --only rtl`` on a database made from each synthesized
netlist, with a copy of the configuration that points at it::

  before: OPEN  rtl  5 of 6 items passed
          fail registers: 92 of 10617 registers' next states differ from the RTL: u_requant.partial_1[1][0], ...
  after:  FAIL  rtl  6 of 7 items passed
          fail pending/*: nothing fails under the pending row npu_top:rtl: remove the row

The pending row stays until the layout from this synthesis has been signed off.

Second ECO pass on the ECO's own route (slew, markers)
------------------------------------------------------

The ECO's repair sees the nets that it changes only through their global routes, and no step
repaired on the extraction of its second route. The ECO stage now extracts that route and runs a
second pass on it (``flow/lib/eco.tcl`` with ``ECO_WIRES=keep``) when it shows a slew or load miss,
negative slack or a router marker. The pass repairs slew, and setup and hold only where they miss,
then routes only the nets that it changed and the nets in markers, with every other wire kept.

The global router skips every net that has a wire (``GRT-0018 Total wirelength: 0 um`` on the
routed tile), and the resizer then stopped on ``RSZ-0074``. So the pass detaches each signal wire
before its global route and attaches it again to every net whose pins and cells did not change.
``sta::max_fanout_violation_count`` crashed this OpenROAD (signal 11 in ``CheckFanouts``) and is
not used.

We ran the pass on a copy of the routed tile, with the tile's flow SDC, whose own extraction showed
27 slew misses and -2.3 ps of hold:

==========================  ==============  ==============
Routed tile copy            Before          After the pass
==========================  ==============  ==============
Slew misses                 27              1 (0.9 ps over)
Setup at SS (ps)            +23.2           +21.5
Hold at FF (ps)             -2.3            +13.4
New cells                   n/a             573
Nets routed again           n/a             567 (38,520 wires kept)
Router markers              0               0, 1,503 s, 19.2 GB
==========================  ==============  ==============

The remaining miss is a net whose route came out longer than its global route, so one pass does
not always clear every pin. This run repaired hold to the tile's 15 ps margin. The pass now repairs
with no margin, only what its extraction shows over a limit, since the top's 45% slew margin would
buffer every routed net above 55% of its limit again. The top's stage has not run the pass yet.

Flat timing, hold inside the tiles
----------------------------------

Launch and capture of the failing scan link into ``g_bank[15].u_bank.read_done`` part at the tile's
clock pin: the launch flop is clocked through the SRAM branch (``clkbuf_0_clk``, BUFx24) and the
capture flop through the register branch (``clkdelay_0_0``, BUFx8). The tile alone meets it by
9.2 ps on the flow's extraction at FF, func. The flat run read each net that crosses a tile edge
from the top's SPEF alone, which ends at the tile pin. The tile clock net lost the tile's 9.4 fF of
wire, with 1.5 kOhm from the pin to the BUFx24 of the SRAM branch and under 150 Ohm to the BUFx8
of the register branch. The top's BUFx8 beside the pin then drove 4.5 fF instead of 14.0 fF, and
the launch branch came out 14 ps faster.

``scripts/spef_stitch.py`` now joins the top's and the tile's halves of every such net (3,622 nets)
into one SPEF, which the flat run reads last. On the top's global-route database of this session
with placement parasitics (the estimate leaves out the clock nets, so the eight tile clock nets
were given a 20 Ohm, 0.2 fF stub for the test), func at FF:

==========================================  =============  =============
Hold into tile 0's read_done (ps)           Top half only  Both halves
==========================================  =============  =============
Load on the BUFx8 beside the tile pin (fF)  4.50           13.95
clkbuf_0_clk stage (ps)                     14.93          28.88
Slack                                       -0.98          +9.68
==========================================  =============  =============

The script fails on a top SPEF that reaches no tile pin and on a missing tile SPEF. Flat timing
on final netlists has not been run with it.

Layout at 8316d8c
-----------------

The route stage's database is pictured in ``runs/npu_top_route_8316d8c.png``.

==============  ==========  =========  ==========  ===============================================
Stage           Setup (ps)  Hold (ps)  Cells       Other
==============  ==========  =========  ==========  ===============================================
Synthesis       +219.5      -14.5      41,486      netlist timing
Placement       +16.1       -9.7       44,986      80% utilization
Scan            -37.6       -8.5       45,716      chains of 7,725 to 7,734 flops, 73 lockup latches
Clock tree      +7.2        +8.6       57,581      9,714 hold buffers, worst hold -100.4 to +10.0 ps
Global route    -2.7        +8.3       60,256      no overflow, 1,043,129 um, 1,086 slew buffers,
                                                   1,231 hold buffers
Detailed route  n/a         n/a        60,256      21 markers after iteration 7, 8 threads,
                                                   3,521 s
ECO, on SPEF    +2.3        -17.6      60,256      flow SDC, ``scan_en`` free
ECO repair      +1.8        +10.0      61,464      1,051 slew misses at the 45% margin, 757
                                                   buffers in 825 nets, 226 cells resized, 450
                                                   hold buffers in one call
==============  ==========  =========  ==========  ===============================================

The first start of this session, with the 24 nm cut-back, gave the same figures to the last digit up
to the global route, and its route stage stopped on DRT-0073. The second start, with the 72 nm
cut-back, reran the top from its floorplan. Its route completed pin access for all 4,323 pins of
the 509 unique instance patterns, tiles included, and its markers went 13,576, 2,376, 1,724, 106,
42, 23, 22 and 21::

  Metal Spacing    M3  17   each a signal net against VSS (via stacks in the spine and the south band)
  Short            M3   3   net20249 to VSS (187.5, 3.2 um), net22515 to VDD twice (160.4, 2.4 and 3.0 um)
  Lef58EolKeepOut  M3   1   net19999 against VSS (154.7, 449.8 um)

At the three markers that we looked at (187.5, 910.5; 176.5, 438.0; 187.5, 3.2 um), the supply shape
is a via stack from the M2 rail to an M7 strap, whose VIA23, VIA34 and VIA45 arrays have seven cuts
at 78 nm and leave an M3 bar of about 0.50 by 0.03 um across some fourteen M3 tracks. The signal
wires beside these bars are the markers. This was not changed in this round, since the grid is
built in the floorplan stage.

No marker lies within 1 um of a tile's spine edge (x = 152.9 um on the left column, 192.9 um on the
right), where the route stage of ea94720 and the ECO route of 9fe80ab left their shorts. Every
marker is on M3 against the supply grid, as the two M3 spacing faults of 9fe80ab were, but there are
21 of them, where the 3f56f2c route left 3 markers in all. The ECO's first pass repaired on the route's extraction
(the repair row mixes the SPEF on unchanged nets with global-route estimates on changed ones) and
routed the top again in full: 2 markers after iteration 7, both M3 spacing faults against VSS
(165.6, 438.0 um; 165.9, 67.0 um), in 3,898 s. Its second pass read that route's extraction (4 slew
misses, setup -8.6 ps from ``s_axis_tvalid`` into a stream-input clock gate on the flow's SDC, hold
+4.2 ps, 2 markers), resized one cell and swapped one to another threshold, and dropped the wires of
7 nets, keeping 63,155. Its route then stopped in its third iteration (335 and 267 markers after the
first two)::

  [ERROR DRT-1231] Pin gen_row\[2\].u_merge.u_left_buffer.entries\[284\]_reg/D does not have access point

This is the failure that a route with kept wires had after a large repair (``runs/npu_top_eco_trunk.rst``),
here after a change of 2 cells, on a pin that the pass did not touch. The copy of the routed tile
had routed through the same pass. So ``make npu_top-final`` at 8316d8c stops in the ECO stage, and
the final stage and sign-off did not run.
