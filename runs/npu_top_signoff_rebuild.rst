Top sign-off, rebuilt top
=========================

The top was built again by ``make npu_top-final NUM_THREADS=4`` from a clean build folder at commit
fbb99d4 (the SDC and configuration changes of a2b72d8 came after the build and change no stage's
input), after ``make npu_tile-final NUM_THREADS=4`` had rebuilt the tile. Every stage figure equals
the hand-run rebuild of ``runs/npu_top_rebuild.rst``: the ``-through`` form of the scan-link exception
gives the same database as the ``-to`` form. The whole top took 2 hours 10 minutes, from synthesis
(19:20) to the GDS (21:30); the detailed route alone took 73 minutes at eight threads and peaked at
44.3 GB.

======================  ========  ========  ========  ========  ========  ===================
Stage                   Cells     WNS (ps)  TNS (ps)  Hold      Overflow  Note
======================  ========  ========  ========  ========  ========  ===================
Synthesis               41,328    +257.6    0         -14.5     n/a       no wires
Placement               44,169    -171.2    -3,492    -8.0      n/a       before repair
Scan                    44,921    -178.9    -4,524    -1.5      n/a       1,300 flops a segment
Clock tree, repaired    56,173    -2.7      -2.7      +3.5      n/a       9,067 hold buffers
Global route, repaired  57,713    -19.1     -36.4     +3.2      0         81% utilization
Detailed route          57,713    n/a       n/a       n/a       0         21 router markers
Final, extracted        57,713    -94.5     -1,359    -17.4     n/a       flow SDC, no repair
======================  ========  ========  ========  ========  ========  ===================

The router's 21 markers are the 15 rectangle-only faults on the clock trunk's double-width wires and
the 6 M3 spacing faults to VSS via stacks over the spine, as before.

Sign-off run
------------

``signoff run signoff/npu_top.toml`` on this database, GDS and synthesized netlist, in three parts
with their own output folders, which together cover every check:

- ``--only lock,design,bench,coverage,mutants -j 4`` (``build/signoff/npu_top.fn``), started while
  the tile was being built;
- ``--only drc -j 9`` (``build/signoff/npu_top.drc``), 81 minutes;
- every other check, ``--record -j 5`` (``build/signoff/npu_top.rest``).

The tile's views are those written from the rebuilt tile (``build/npu_tile/abstract``), one corner a
session.

Passed
~~~~~~

=============  ==============================================================================
Check          Result
=============  ==============================================================================
lock, design   2 and 14 items
bench          17 of 17 runs on the RTL
coverage       3 items
mutants        2 items; survivors 93 and 108 as before (``README.md``)
size           2 items (cells inside the tiles are not counted)
structure      7 of 7
equiv          6 of 6. The tiles' ``scan_in`` pins are now held at the RTL's 0 for the comparison
               (``u_tile*/scan_in* = 0`` under ``[[inserted]]`` hold, with its reason): they are
               read inside each tile only by SI pins, which ``scan_en`` at 0 deselects. Before,
               they counted as 64 differing macro inputs, and that 'tool:' row is dropped.
rtl            every item of the comparison passes; the one failing item was the stale pending row
               ``npu_top:rtl``, which is dropped (synthesis keeps the state machines' encoding)
gatesim        24 of 24 runs on the synthesized and the final netlist
placement      4 items
crossings      14 of 14
lvs            7 of 7, with the tile's GDS merged
grid, macros   7 and 7 items
power          5 items, but see ir below: the tiles drew no power in this run
parasitics     3 items
corners        17 items
=============  ==============================================================================

Misses and their causes
~~~~~~~~~~~~~~~~~~~~~~~

drc
  Six rules that stock blocks do not break, on 672 of the die's 3,360 windows of 10 um::

    fail rule/V6.S.1-2-3: 87532 of 'Min. spacing between V6 : 45nm' at (165.98, 7.02) ...
    fail rule/M4.W.3: 27 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (166.12, 152.22) ...
    fail rule/M5.W.3: 7 of 'M5 horizontal width may not be an even integer multiple of its minimum width' ...
    fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width' ...
    fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (167.36, 258.86) ...
    fail rule/M5.AUX.3: 4 of 'M5 may not bend' at (172.99, 267.18) ...

  V6.S.1-2-3 is the top's own supply grid. The stacks from the M2 rails to the M7 straps in the
  top's rows (``add_pdn_connect -layers {M2 M7}``) were built at pdngen's default cut pitch, 66 nm,
  which leaves 34 nm between V6 cuts; the deck wants 45. The joins over the tiles had a cut pitch of
  78 nm already and break nothing. ``scripts/list_grid_vias.py`` on the final database::

    V6   via6_7_544_288_4_7_78_78                4     7  32x32       46, 46           8584
    V6   via6_7_544_36_1_8_66_66                 1     8  32x32       34, 34           26500

  The floorplan now gives that connection the same cut pitch. A floorplan run of the top with the
  change (not taken further) lists the stack's V6 at 46 nm, and V2 to V5 at 46 to 60 nm::

    V6   via6_7_544_36_1_7_78_78                 1     7  32x32       46, 46           26500

  The width and bend rules are the clock trunk's double-width wires (``clock_trunk`` in
  ``flow/npu_top/clock.tcl``): on M4 to M6 a width of twice the minimum is one that the deck
  forbids, and the markers at (167.36, 258.86) and (172.99, 267.18) are the places of the router's
  rectangle-only markers on ``clknet_clkbuf_trunk_south`` and ``clknet_clkbuf_trunk_centre``. A width
  of three times the minimum is allowed by the deck's width rule; no build with it has been made.

slack
  Setup misses by 94.5 ps at SS in func and capture (33 endpoints, row 1's merge buffer from its
  ``above_ready`` register to 128 data registers), as the flow's final report showed; the flow has
  no repair after routing. Setup in shift misses by 4.2 ps at SS on an MBIST fail flag into the TAP's
  data register, against the 1 ns bound of the crossing into ``tck``. Hold now misses by little in
  func, capture and mbist: -4.6 ps at SS (4 endpoints), -1.4 ps at TT (2) and -17.3 ps at FF (42,
  ``u_tap.state[3]`` to ``u_tap.data_next[39]``). In shift, hold misses by 504 ps at SS on the register
  port's command registers::

    fail hold/shift/SS: -0.50409 ns, request_word[8]_reg/QN to u_registers.command_word[8]_reg/D; 20 of 25838 endpoints miss

  These are the D pins of ``u_registers.command_write``, ``command_word`` and ``command_data``, all
  scan flops (SDFHx1) clocked from ``clk`` through the command clock gate, fed by ``reg_clk``'s request
  registers. The kit's SDFH has a third hold check on D, with no ``when`` condition, beside the two
  that hold only while SE is low, so STA times these D pins in shift, where ``clk`` and ``reg_clk`` are
  timed as synchronous clocks. In shift SE selects SI, and the D pin's value is never stored. The
  shift SDC now leaves out hold from ``reg_clk`` to these D pins and to the first stage of the
  request synchronizer, and from ``clk`` to the first stage of the acknowledge synchronizer, with its
  reason. An early run on the placed top finds both exceptions matching paths. The run of this record
  predates the widened exception.

electrical
  Slew over 0.32 ns at 519 pins at SS (193 at TT, 165 at FF) in every mode, worst
  ``_64406_/A`` (0.584 ns), an inverter on a ``tck`` leaf net (``clknet_4_1__leaf_tck``), and
  ``wire17850/A`` (0.579 ns), a repair buffer on a long net.

ir
  The check passed, at 1.48% on VDD (10.3 mV) and 1.24% on VSS (8.7 mV), but with 18.7 mW of the
  top's own cells only: the tiles drew nothing (``power/instances.tsv`` lists each ``u_tile`` at 0),
  since a hardened block's power defaults to its own run's, and no tile run was in this build
  folder. The configuration now names each tile's power (``macro_mw.npu_tile = 62.31``, the tile
  run's ``power_mw`` in ``runs/signoff.csv``), so that the figure no longer rests on a local tile run.
  The pending row of the last full run (2.99% on VDD) stays until power and ir are run again.

clocks
  Port skew on ``clk`` in func, capture and mbist at every corner: 3 of 1,109 port registers lie
  more than 5% of the period from the mean arrival, worst ``u_registers.busy_cycles[5][19]`` at
  686 ps against a mean of 596 ps at SS (90 ps, limit 53 ps). Clock slew at TT on the ``tck`` tree:
  72 of 10,661 clock pins over 60 ps, worst 485 ps at ``u_tap.u_done_sync.meta_reg/CLK``.

constrained
  In func, capture and mbist, the crossing from ``reg_clk`` to ``clk`` through chain 0's lockup latch
  into ``u_tile0/scan_in[0]`` had no bound: the setup exception on the links into the tiles' scan
  inputs covered it and overrode the crossing's maximum delay. The exception now starts in ``clk``
  (``-from [get_clocks clk]``), so that link keeps the 1 ns bound.

sdc
  In func and mbist, ``scan_in`` has the tester's input delay (0 to 213 ps) but the specification's
  port budgets give it none in those modes. The configuration now gives ``scan_in*`` the tester's
  budget (``input_pct = [0.0, 20.0]``) in func and mbist, with its reason, as the specification does
  in shift and capture. An early run on the synthesized top then passes sdc 44 of 44 and constrained
  33 of 33.

routing
  The router's checker ended with exit -9 on one of its tiles (``tile13-1``): it was killed for
  memory while this part ran beside the DRC and the project's own checks. The check was run again on
  its own (below).

levels
  No tile run was in the build folder when this part ran. The tile's full run, made next on the same
  tile (``build/signoff/npu_tile``), is OPEN with the four misses of its pending rows, and a later
  ``--only bench,goals,levels,rtl`` on the top gives levels OPEN on that run, rtl 6 of 6 and goals 2
  of 2. (In the part without the bench, goals had stopped with an error for want of the bench's
  figures.)

Tile run
--------

``signoff run signoff/npu_tile.toml -j 5`` on the tile rebuilt by ``make`` at fbb99d4: 24 checks
pass and hold, slew, clock slew and IR drop miss with the figures of ``signoff/pending``; the record
check passes 16 of 16 against ``runs/signoff.csv``, so the rebuilt tile has the figures of 358e1fd.

Own checks
----------

``make -k checks NUM_THREADS=4`` on the final databases and netlists of both levels:

=====================================  ====================================================  ======
Check                                  Result                                                Limit
=====================================  ====================================================  ======
Four-state reset, RTL and netlists     XCHECK PASS on both                                   none
SLVT share                             tile 9.3%, top 6.9%, top with its tiles 8.9%          35%
Tile utilization (placed)              51.7% of a 31,104 um2 core                            n/a
Clock, root to flop through a tile     551.0 to 701.7 ps, skew 150.7 ps (FAIL)               595, 100
Chains, tile                           8 chains of 803 or 804, scan wire 3.30%               5%, 6%
Chains, top                            8 segments of 1,300, scan wire 3.76%, TAP off chains  5%, 6%
Scan shift                             tile: 803/804 cycles; top: 7,724/7,732, as described  n/a
MBIST (``mbist_netlist.py``)           PASS, 2,593 core cycles, faulted macros flagged       20,000
Flat timing                            FAIL in every mode (below)                            0
=====================================  ====================================================  ======

Flat timing (``scripts/flat_timing.sh``, both routed netlists with each tile instance's SPEF), with
the SDC of 277f8fa::


  func SS: setup -94.5 ps, hold -1.2 ps, 0 loaded nets without parasitics (29 drivers unannotated, 3552 partly)
  func FF: setup 151.1 ps, hold -17.5 ps
  shift SS: setup 550.4 ps, hold 16.1 ps
  shift FF: setup 688.7 ps, hold -17.4 ps
  capture SS: setup -94.5 ps, hold -1.2 ps
  capture FF: setup 151.1 ps, hold -17.5 ps
  mbist SS: setup -94.5 ps, hold -1.2 ps
  mbist FF: setup 151.1 ps, hold -17.5 ps

The setup miss is the merge buffer path that sign-off reports. Flat hold at SS (-1.2 ps) is 3.4 ps
better than sign-off's, which reads the tiles through their Liberty views. Shift hold at SS is met
once the register port's D pins are out of shift hold. The scan links from tile 3 to tile 4, which
missed setup by 340 ps in the first flat run, are now out of setup in func, capture and mbist.

Reruns on the same database
---------------------------

``--only power,ir,slack,exceptions,sdc -j 6`` (``build/signoff/npu_top.rerun``), with the widened
shift exception and each tile at 62.31 mW:

- power: 5 of 5.
- slack: shift hold is now -4.6 ps at SS, -1.4 ps at TT and -17.4 ps at FF, the same endpoints as
  func; the command registers' D pins no longer appear. Setup and the other modes are as above::

    fail hold/shift/SS: -0.004639 ns (at least 0), u_tile2/drain_data[96] to gen_row[2].u_merge.u_left_buffer.entries[423]_reg/D; 4 of 25822 endpoints miss
    fail hold/shift/FF: -0.017433 ns (at least 0), u_tap.state[3]_reg/QN to u_tap.data_next[39]_reg/D; 42 of 25822 endpoints miss

``--only routing -j 2`` (``build/signoff/npu_top.routing``), alone but for the other reruns, 45
minutes: 5 of 9 items pass, and the checker finds the router's 21 markers::

    fail rules/Metal_Spacing/M3: 6 ... VSS and net17904 at 176.661 474.636 um, VSS and net17921 at 176.661 788.964 um, VSS and net18031 at 165.825 44.796 um and 3 more
    fail rules/Rect_Only/M4: 3 ... clknet_clkbuf_trunk_south at 167.352 258.870 um ...
    fail rules/Rect_Only/M5: 9 ... clk at 0.582 495.964 um ...
    fail rules/Rect_Only/M6: 3 ... clk at 0.208 495.952 um ...

The ir part of the same rerun, with each tile at 62.31 mW::

    fail drop/VDD: 2.9876 % (at most 2), 20.9 mV at u_tile3 (80.028, 837.357)
    fail drop/VSS: 2.8056 % (at most 2), 19.6 mV at u_tile6 (265.842, 610.713)

the figures of the first full run at 8a9ca4f.

A re-check of ``sdc,constrained,exceptions`` with the first fix (the scan-link exception starting in
``clk``, ``build/signoff/npu_top.sdc``) passed constrained 33 of 33 and sdc 44 of 44, but its three
scan-link exceptions matched no path, so that form was replaced by one naming every tile ``scan_in``
pin but tile 0's ``scan_in[0]``.

The part with ``--record`` wrote the top's figures to ``runs/signoff.csv``, among them a power of
18.7 mW without the tiles. Those rows are not committed, so the record check still compares the
tile's figures only.


Worst slack of each mode and corner in the rerun (``scripts/slack_table.py`` on its report), with
the endpoint where it misses::

  =======  ======  ==========================================================  ==========================================================
  Mode     Corner  Setup (ps), worst endpoint                                  Hold (ps), worst endpoint
  =======  ======  ==========================================================  ==========================================================
  func     SS      -94.5 gen_row[1].u_merge.above_data[91]_reg                 -4.6 gen_row[2].u_merge.u_left_buffer.entries[423]_reg
  func     TT      +39.1                                                       -1.4 gen_row[3].u_merge.u_right_buffer.entries[119]_reg
  func     FF      +133.8                                                      -17.3 u_tap.data_next[39]_reg
  shift    SS      -4.2 u_tap.data_next[2]_reg                                 -4.6 gen_row[2].u_merge.u_left_buffer.entries[423]_reg
  shift    TT      +267.6                                                      -1.4 gen_row[3].u_merge.u_right_buffer.entries[119]_reg
  shift    FF      +410.6                                                      -17.4 u_tap.data_next[39]_reg
  capture  SS      -94.5 gen_row[1].u_merge.above_data[91]_reg                 -4.6 gen_row[2].u_merge.u_left_buffer.entries[423]_reg
  capture  TT      +39.1                                                       -1.4 gen_row[3].u_merge.u_right_buffer.entries[119]_reg
  capture  FF      +133.8                                                      -17.3 u_tap.data_next[39]_reg
  mbist    SS      -94.5 gen_row[1].u_merge.above_data[91]_reg                 -4.6 gen_row[2].u_merge.u_left_buffer.entries[423]_reg
  mbist    TT      +39.1                                                       -1.4 gen_row[3].u_merge.u_right_buffer.entries[119]_reg
  mbist    FF      +133.8                                                      -17.3 u_tap.data_next[39]_reg
  =======  ======  ==========================================================  ==========================================================

``--only sdc,constrained,exceptions,slack -j 10`` with the committed SDC of c3502ed
(``build/signoff/npu_top.sdc2``): slack gives the same 56 of 72 items and the same figures as the
table above, so the scan links into the tiles stay out of setup and the tile 0 crossing adds no miss. The
same part passes constrained 33 of 33, exceptions 3 of 3 and sdc 44 of 44.

A CI dry run of bfa3264 in a clean clone (``env -i``, ``SIGNOFF_JOBS=4``, ``NUM_THREADS=2``) passed
8 of 8 steps.
