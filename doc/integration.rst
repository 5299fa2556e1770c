Houting-NPU integration notes
=============================

The NPU is handed over as one hard block, ``npu_top``, 345.87 x 956.07 um in ASAP7, with its eight
``npu_tile`` instances (145.8 x 218.7 um each) merged into its GDS. The tiles stand in two columns of four
either side of a vertical spine, and the top's own logic sits in the spine, the channels and a 42 um band
along the south edge. What is seen at the ports is given in the interface specification (Interface of
npu_top), and sizes, clocking and power in the plan (Houting-NPU plan).

The block is not signed off. Figures below come from the top built at 67d4670 with the tile of the
fbb99d4 build, unless another run is named. The read-back figures in "Hand-off package and view
read-back" are from the fbb99d4 views.

Views
-----

``make handoff-package`` collects every view into ``build/handoff/`` from the products of
``make handoff``, and writes ``build/handoff/manifest.tsv`` with the size and SHA-256 of each file.
``make check-views`` reads each view back once with a tool that consumes it, and the run record
"Hand-off package and view read-back" gives what it found on the fbb99d4 views.

=============================  ==========================================  ==========================================
View                           Top (``build/handoff/npu_top/``)            Tile (``build/handoff/npu_tile/``)
=============================  ==========================================  ==========================================
GDS                            ``npu_top.gds``, tiles merged               ``npu_tile.gds``
Abstract LEF                   ``npu_top.lef``                             ``npu_tile.lef``
Liberty, SS, TT and FF         ``npu_top_slow.lib``, ``_typical``,         ``npu_tile_slow.lib``, ``_typical``,
                               ``_fast``                                   ``_fast``
Netlist                        ``npu_top.v``                               ``npu_tile.v``
SPEF, SS, TT and FF            ``npu_top_SS.spef``, ``_TT``, ``_FF``       ``npu_tile_SS.spef``, ``_TT``, ``_FF``
SDC, one per mode              ``npu_top_func.sdc``, ``_shift``,           ``npu_tile_func.sdc``, ``_shift``,
                               ``_capture``, ``_mbist``                    ``_capture``, ``_mbist``
=============================  ==========================================  ==========================================

- The SRAMs are the kit's ``fakeram7_256x32`` and ``fakeram_256x128``, which have no layout. They stay
  empty cells in the GDS and must be replaced by real macros of the same footprint and pins. Their
  timing view is typical-only, so every figure through a macro is an estimate.
- ASAP7 has one set of extraction rules. The three SPEF files of a level are extracted alike and differ
  only in their date line.
- Each Liberty view is written in a session of its own corner, from the functional SDC without driving
  cells or case analysis, so the scan and MBIST arcs are present and the clock pin carries no driver
  delay. The clock tree is propagated, so the arcs include the block's own insertion.
- Each mode's SDC is written by OpenSTA from ``constraints/BLOCK/MODE.sdc`` on the final database. It
  names the reference register of each port budget and needs no other file.
- The DEF of each level stays in ``build/BLOCK/final/`` and is not in the package.

Pins
----

Pins are 0.24 um deep at the die edge and as wide as their layer's minimum width. The east edge has no
pins.

==========  =======  ==================================================  ====================================
Edge        Layers   Ports                                               Position (um)
==========  =======  ==================================================  ====================================
South       M5, M7   ``s_axis_*`` (519)                                  x 158.70 to 187.12, under the spine
South       M5, M7   ``m_axis_*`` (131)                                  x 205.78 to 220.04
West        M6       ``clk``                                             y 495.95
West        M6       ``reg_*`` (81), ``tck``, ``tdi``, ``tdo``,          y 3.54 to 40.40, in the south band
                     ``tms``, ``trst_n``, ``rst_n``, ``scan_en``,
                     ``test_mode``, ``scan_in[7:0]``
North       M5, M7   ``scan_out[7:0]``                                   x 171.18 to 174.25, above the spine
==========  =======  ==================================================  ====================================

The stream pins alternate between M5 and M7 along the edge, so a channel in front of the south edge
needs both layers over about 61 um. ``reg_addr[1:0]`` and ``reg_wdata[31:5]`` drive nothing inside the
block, since the register map has word addresses and no writable bit above bit 4. They may be tied.

Inside the top, every tile pin (693) is on the tile's spine edge on M4, with ``clk`` at mid-height
(y 109.36 um in the tile).

Clocks
------

===========  ============  ==========  ======================================================
Pin          Function      Shift       Drives
===========  ============  ==========  ======================================================
``clk``      937.5 MHz     100 MHz     datapath, tiles, control registers, MBIST controller
``reg_clk``  250 MHz       100 MHz     register-port slave
``tck``      50 MHz        held        TAP and its data registers
===========  ============  ==========  ======================================================

The three clocks are asynchronous to each other, and every crossing inside the block is synchronized.
In shift, ``clk`` and ``reg_clk`` must come from one tester clock, in phase.

``clk`` enters on the west edge at mid-height and runs east to the spine's centre, then to a buffer
between the two rows on either side, which drives both rows' tile pins. Insertion at SS, routed and
extracted, without the SDC's 5% derates, from ``scripts/check_clock_tree.tcl`` on the final databases
of the top built at 9fe80ab and the tile built at 24ac895:

======================================  ====================  ===========
Segment                                 Measured (ps)         Limit (ps)
======================================  ====================  ===========
``clk`` pin to the tile clock pins      286.4 to 295.3
Tile clock pin to flop                  252.1 to 288.7        350
``clk`` pin to flop through a tile      538.5 to 584.0        595
``clk`` pin to the top's own registers  505.7 to 581.9        595
Skew, root to flop                      78.3                  100
======================================  ====================  ===========

The fabric's stream endpoints are balanced to the same root as the block's ``clk`` registers, at
595 ps at SS, and the stream budgets count from them. The written SDC refers every ``clk`` port budget
to the register nearest the mean arrival of ``clk`` at the top's registers, and adds the distance from
that mean to 595 ps to each stream input's maximum delay and takes it from each stream output's minimum
delay (the plan, Clocks and crossings, gives the figures at TT and FF). ``reg_clk`` and ``tck``
budgets count from the register nearest their own mean. A fabric that is balanced to a different
insertion moves every stream budget by the difference.

Port budgets
------------

Budgets are the external delay that the block allows. Stream budgets count from the fabric's
endpoints at 595 ps, and the others from the block's mean clock arrival above. The minimum delay is 0
for every port. Sign-off drives every input, the clock pins included, with
``BUFx4_ASAP7_75t_R`` and loads every output with 5 fF, so a weaker driver or a larger load is not
covered.

===============================================  =======  ===========================  ==========
Ports                                            Clock    func, capture, mbist (ps)    shift (ps)
===============================================  =======  ===========================  ==========
``s_axis_tvalid``, ``tdata``, ``tdest``,         clk      480 in                       2,000
``tlast``, ``m_axis_tready``
``m_axis_tvalid``, ``tdata``, ``tlast``,         clk      430 out                      2,000
``s_axis_tready``
``reg_req``, ``reg_we``, ``reg_addr``,           reg_clk  1,600 in                     2,000
``reg_wdata``
``reg_ack``, ``reg_rdata``                       reg_clk  1,600 out                    2,000
``tms``, ``tdi``                                 tck      8,000 in                     8,000
``tdo``                                          tck      8,000 out                    8,000
``scan_in``, ``scan_out``                        clk      213.3 in and out             2,000
``rst_n``, ``reg_rst_n``, ``trst_n``             none     1,000 to the synchronizers,  as func
                                                          no hold
``scan_en``, ``test_mode``                       none     constant in each mode        constant
===============================================  =======  ===========================  ==========

In the test modes every port gets at least a fifth of its clock period, which is the tester's share.
At the core period that leaves no room for a tester on the streams, so capture holds the functional
inputs constant (test protocol, section Capture).

Resets
------

Each reset can be asserted alone, at any time, and the interface specification (section Resets) gives
what each one does. ``rst_n``, ``reg_rst_n`` and ``trst_n`` assert asynchronously, and the first two
are released through synchronizers of two flops. Tiles get a pipelined reset from the top.

At power-up we expect:

1. ``test_mode`` and ``scan_en`` at 0, ``rst_n``, ``reg_rst_n`` and ``trst_n`` low.
2. ``clk`` and ``reg_clk`` running for at least 16 core cycles with the resets low, which covers the
   synchronizers and the reset pipeline to the farthest tile.
3. ``rst_n`` and ``reg_rst_n`` released in either order, and ``trst_n`` released (or five ``tck``
   cycles with ``tms`` high).

``s_axis_tready`` rises on the 16th or 17th rising ``clk`` edge after ``rst_n`` is released. The source
of the input stream and the sink of the output stream must share ``rst_n``, since both streams restart
at a new packet after it. A ``reg_req`` that is still high after both register-port resets end is taken
as a new access.

A register requester that ``rst_n`` does not reset sees ``reg_ack`` fall asynchronously when ``rst_n``
asserts alone. It must synchronize ``reg_ack``, or take either value on the ``reg_clk`` edge where it
falls, since an access whose acknowledge it sees has been done.

Power and bumps
---------------

- Supplies are ``VDD`` and ``VSS`` on the block's M9 straps, 2.0 um wide over the full height at a
  pitch of 6.0 um per net (they were 1.6 um at 10.8 um in the fbb99d4 build). M8 and M9 carry supply
  only, and signals stay on M7 and below.
- The bumps are expected on a 50 um checkerboard over the block with 25 um pads, 57 for each rail. The
  drop analysis takes them as points on the M9 straps under each pad (``signoff/npu_top.bumps.toml``,
  generated from the floorplan).
- The specification's limit is 3% per rail at 1.25 times workload power, so 2.4% at workload power.
  The block splits it into 0.4% for each tile from its own M6 pins and 2.0% for the top from the bumps
  to the tile pins. The analysis holds each bump point at the nominal supply, so the drop in the
  bumps, the redistribution layer and the package is not in the block's 3% and belongs to the chip's
  own budget.
- Power at workload in the sign-off run of the fbb99d4 build is 18.7 mW for the top's own cells and
  62.31 mW for each tile (the tile run's figure), about 517 mW in all.

The block misses its drop today. The top reaches 2.99% on VDD and 2.81% on VSS, and the tile 0.62% and
0.59%, so the drop inside the block can reach 3.6% at workload power.

Keep-outs
---------

- The abstract obstructs every layer from M1 to M9 over the block, so nothing of the chip may be
  routed or placed over it. Only a 1.08 um strip along the east edge is left out of the obstruction,
  and it holds no shapes.
- On each layer that carries a signal pin, the obstruction is cut back around each pin by the
  spacing that a router keeps from wide metal (72 nm on M4), so that a chip route reaches the pin on
  its own layer from outside the block. The tile's abstract is written the same way. The abstract of
  the last hand-off package (``runs/handoff.rst``) was written before this cut-back.
- Inside the block each tile has a 1.08 um halo, and tile rows are 10.26 um apart. These are part of
  the block and need nothing from the chip.

Test
----

The block is tested through eight chip scan chains (``scan_in`` on the west edge, ``scan_out`` on the
north edge) and a March C- MBIST run on all 160 macros, started and read through the TAP. Settings,
sequences and TAP codes are in the test protocol (Houting-NPU test protocol). Chain order, lengths and
polarity, and the macro order of the MBIST flags, are in "Scan chains and MBIST flags", which is
generated from the final netlists.

Known limits
------------

These are open in the fbb99d4 build (``signoff/pending`` keeps each with its figure):

- Top setup at SS misses by 94.5 ps in func, capture and mbist (33 endpoints in row 1's merge buffer),
  and by 4.2 ps in shift. Top hold misses by 4.6 ps at SS, 1.4 ps at TT and 17.4 ps at FF.
- Tile hold at FF misses by 6.6 ps at 7 SRAM write-data inputs.
- ``clk`` insertion and skew miss their limits (section Clocks). Three of 1,109 ``clk`` port registers
  lie more than 5% of the period from the mean (worst 90 ps).
- Clock slew on the ``tck`` tree reaches 485 ps at TT (72 pins over 60 ps), and 519 top pins exceed
  0.32 ns of slew at SS. In the tile, 6 pins exceed the slew limit and 21 clock pins reach 108 ps.
- Static drop misses at both levels (section Power and bumps).
- Top DRC breaks six rules: V6 spacing in the top's own supply stacks (87,532 markers) and width and
  bend rules on the clock trunk's double-width wires. The router left 21 markers on the trunk and
  beside supply stacks over the spine. The fixes are committed for the next build.
- The top holds 57,713 cells against a ceiling of 30,000.
