Top sign-off, first full run
============================

``signoff run signoff/npu_top.toml -j 4`` on the routed top of ``runs/npu_top_route.rst`` (its final
database, GDS with the routed tile merged, and synthesized netlist), with the routed tile's views
(``build/npu_tile/abstract``), started at commit 8a9ca4f. The top is read flat with its eight tiles,
about 330,000 cells. Both sign-off corners read the typical-only fakeram views, so every figure that
crosses a macro is an estimate.

The run was stopped after 3 hours 13 minutes, because its DRC had covered only about 220 of the 672
windows it had drawn (about 1.6 windows a minute at four jobs), so that check alone would have taken
about seven hours. The checks that had ended are below. The others have no verdict, and neither has
the run.

Passed
------

=============  ==============================================================================
Check          Result
=============  ==============================================================================
lock, design   2 and 14 items
size           2 items (cells inside the tiles are not counted)
bench          17 of 17 runs on the RTL
coverage       3 items (99.8% of lines and branches in the CI run of the same RTL)
mutants        100% of all and 90% of control mutants; survivors 93 and 108 as before
gatesim        24 of 24 runs on the synthesized and the final netlist
placement      4 items
lvs            7 items, with the tile's GDS merged
grid           7 items
macros         7 items (the SRAMs are not placed at this level, so their views were not compared)
power          5 items, each tile counted with the 62.31 mW of its own run
=============  ==============================================================================

Misses and their causes
-----------------------

structure
  79 constant output bits (``m_axis_tdata[127:49]``) and 29 unread input bits (``reg_addr[1:0]``,
  ``reg_wdata[31:5]``), all fixed by the interface specification. They are now allowed with reasons
  in ``signoff/npu_top.toml``, and ``--only structure`` on the same database passes 7 of 7.

crossings
  406 crossings in func and mbist and 396 in capture had no entry, since the configuration had none
  yet. Entries by scheme were added (synchronized toggles and flags, the register port's command and
  read data qualified by them, the resets, the MBIST fail flags read after done, ``trst_n`` and the
  lockup latch into tile 0), and ``--only crossings`` on the same database passes 14 of 14.

equiv
  64 of 4,416 macro inputs differ from the synthesized netlist, all of them tile ``scan_in`` pins,
  which the top's chains drive after placement while the RTL ties them low. ``[[inserted]]`` accepts
  top-level ports only (``u_tile*/scan_in*`` is refused as matching no port), so this stands as a
  'tool:' row. Every register and output proves equal. The scan shift simulation of every chain on
  the routed netlists stands in for the tile links.

rtl
  574 of 10,595 registers' next states differ from the RTL, and the same 64 tile ``scan_in`` pins.
  Synthesis had recoded seven state machines to one-hot (``u_tap.state``, ``u_mbist.state``,
  ``u_reg_slave.state`` and ``turn`` of each drain merge stage), so their registers and those fed by
  them found no partner. Synthesis now keeps the RTL encoding (``-nofsm``). A synthesis of the same
  RTL with it, taken to a floorplan database, passes ``--only rtl`` 6 of 6. The routed top predates
  the change.

ir
  2.99% on VDD (20.9 mV at ``u_tile3``) and 2.80% on VSS (19.6 mV at ``u_tile6``) against the top's
  share of 2.0%, with each tile at the 62.31 mW of its own run and the bumps as 402 and 399 feed
  points on the M9 straps. The worst points are tile pins, so the drop is in the top's grid between
  the bump points and the tiles' M6 pins. Where in that path it builds up (M9 and M8 straps, the M7
  straps to the tile pins, or the vias between them) was not examined.

slack
  51 of 72 items pass. Setup misses only in func and capture, on the scan links between tiles:
  -495.1 ps at SS from ``scan_lockup_1_4`` to ``u_tile4/scan_in[1]`` (51 endpoints), since the tile's
  views carry their ``scan_in`` arcs into every mode. Hold misses in every mode, since it is not
  repaired at the top in this pass::

    fail hold/func/SS: -0.11951 ns, u_tile2/drain_data[21] to gen_row[2].u_merge.u_left_buffer.entries[21]_reg/D; 6933 of 25511 endpoints miss
    fail hold/func/FF: -0.10839 ns, u_tile1/mbist_fail[7] to gen_row[0].u_status.above_fail[27]_reg/D; 10428 of 25511 endpoints miss
    fail hold/shift/SS: -0.46202 ns, request_word[7]_reg/QN to u_registers.command_word[7]_reg/D; 6950 of 25527 endpoints miss

  The shift misses at the top of the list are the register port's reg_clk-to-clk command paths into
  functional D pins. Shift mode gives both clocks the tester's period and no crossing exception, so
  that the lockup latch where chain 0 passes from ``reg_clk`` to ``clk`` is timed, and these D pins
  are timed with it although shift uses only SI.

electrical
  Slew over the 0.32 ns limit at 375 pins at SS (108 at TT, 98 at FF) in every mode, worst at the
  ``tck`` root buffer's input (``clkbuf_0_tck/A``, 0.560 ns), then long spine nets of the MBIST fail
  flags and the drain bus. No capacitance or fanout miss.

Also passed, after the stop of the list above: parasitics (3 items) and corners (17 items).

Not finished
------------

- drc: about 220 of 672 windows run; the check needs a run of its own, with more jobs.
- routing, clocks, sdc, constrained, exceptions, levels, goals, faults and record printed no verdict
  before the stop. The tool's timing reports for every mode and corner had been written.

Own checks on the routed netlists
---------------------------------

=============================  ==================================================================
Check                          Result
=============================  ==================================================================
Scan chains                    8 segments of 1,300 or 1,301 flops, 8 blocks with scan ports, TAP's
                               170 flops off the chains, scan wire 4.11% of routed signal wire
Scan shift                     every chain in its length and polarity (7,724 to 7,733 cycles)
MBIST                          2,593 core cycles, faulted macros flagged exactly
Clock insertion, root to flop  545 to 682 ps, skew 137 ps, tile pins 320 to 327 ps (misses)
Vt share                       LVT 39.1%, RVT 52.5%, SLVT 8.4%
Four-state reset               ``scan_out[7:0]`` unknown for the whole run (miss)
Flat timing                    misses in every mode (below)
=============================  ==================================================================

The first scan shift run on the routed netlists lost 1 to 5 cycles on chains 3, 5 and 6. With zero-delay
clock buffers, a register deeper in the tree took its neighbour's new value in the same edge. The cell
models now delay every register pin but the clock by 10 ps, and every chain shifts as described, at
the top and in the tile.

Flat timing (``scripts/flat_timing.sh``, both routed netlists with each tile instance's SPEF) misses
in every mode:

- Setup -339.7 ps at SS in func, capture and mbist, on the scan links from tile 3 to tile 4 (SI pins
  of ``u_tile4``'s first flops). Only shift uses these links, but the kit's scan flop has no
  condition on its SI checks, so every mode times them. The flow's own SDC leaves them out of setup.
- Hold -113.9 ps at SS and -133.8 ps at FF in func, capture and mbist, since hold is not repaired at
  the top in this pass.
- Hold -412.2 ps at SS in shift, on functional D pins of the register port's reg_clk-to-clk crossing
  (``u_registers.u_request_sync.meta_reg``), which shift mode times because both clocks are the
  tester's clock there.

The four-state reset run counts ``scan_out`` among the control outputs. In the routed netlists each
chain ends on a data register without reset, so the port stays unknown until the chains are loaded.
The port is not yet gated, and the run stays a listed miss.
