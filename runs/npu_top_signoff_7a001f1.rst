Top built at 7a001f1 on the signed-off tile
===========================================

``make npu_top-final`` at 7a001f1 rebuilt the top from its scan stage (synthesis, floorplan and
placement were unchanged by content) on the tile of ``runs/npu_tile_signoff_8a342a5.rst``. The changes
against the 00ae88e build answer the misses of ``runs/npu_top_signoff_00ae88e.rst``:

- Registers below the tiles hang on a band tap before the row rule is tried, so row 0's broadcast
  registers in the band share the band's branch with the input-stream entries that feed them (hold
  -11.5 ps at FF on 158 endpoints).
- The wire from the ``tck`` port buffer to the tree builder's root, 465 um into the spine, is repeated
  every 60 um along the south band and up the spine (0.47 ns at the root's input).
- The trunk's wide rule applies on M6 and M7 only, and not to the 2 um net from the ``clk`` pin, so
  the trunk reaches a buffer's pin through plain-width M4 and M5 (2 M4.AUX.3, 2 M5.AUX.3 and 9
  rectangle-only router markers at the pin ends).
- ``scan_in`` is timed in the back end as sign-off times it. The back end's constraints had left
  its setup out, so nothing repaired the 700 um link of ``scan_in[7]`` (-61.1 ps).
- The slew margin of the repair at global route went from 20% to 45%. Most of the 237 slew pins ended
  160 to 200 um nets on M5 driven by a BUFx3, which the repair had not seen as over its 20% margin.

A 45 ps late clock for the merge stages' output registers was written into the clock stage and taken
out before the build reached it, since with the tile captures' 30 ps lead it would have spread
the top's registers past the chip's 100 ps skew.

Build
-----

======================  ==========  =========  ==========  ==========================================
Stage                   Setup (ps)  Hold (ps)  Cells       Other
======================  ==========  =========  ==========  ==========================================
Clock tree              +8.3        +7.9       56,739      2,414 hold buffers (10,068 before)
Global route            -4.8        -0.2       61,969      no overflow, 3,521 slew buffers, 1,441 hold
                                                           buffers
Detailed route          n/a         n/a        61,969      4 markers, 8 threads, 97 minutes 
Final, extracted        -20.5       -11.1      61,969      81% utilization of the core's free area
======================  ==========  =========  ==========  ==========================================

The hold buffers at the clock stage fell to a quarter, since the band registers and their loads in
the band now share one branch. The setup repair at global route ended at +6.7 ps on its estimate
(-45.5 ps in the build before), and the final stage's worst path is the merge's ready
(``gen_row[1].u_merge.above_ready_reg``, row 1's buffer space, to row 2's output registers, which the
netlist names ``gen_row[1].u_merge.above_data``, and to their clock gate, -20.5 ps). The 112-bit
output mux and the ready from the row below both sit in that one cycle, with the wire between the rows.

The hold miss stayed at -11.1 ps at FF (``u_stream_in.entries[717]_reg`` to
``gen_row[0].u_broadcast.data[200]_reg``). The band rule did not reach these registers: they lie at
56.4 um, 14 um above the band's top in the spine at the foot of row 0, so the row rule still hangs
them on row 0's tap behind the southern side buffer, while the input stream's entries hang on a band
tap behind the band's own trunk from the spine's centre. The two branches part at the centre buffer,
so their long wires scale apart between SS and FF. The fix is to hang every register that a band
register feeds on the band, or to drive the band from the southern side buffer.

The router's 4 markers all lie at the VSS via stacks of the M7 strap on the spine's centre line: 2 M3
spacing faults between a stack and a signal wire (x = 176.4 um, y = 515.7 and 673.4 um), 1 M3 spacing
fault between a signal and a clock wire squeezed beside a stack (176.2, 325.0 um), and 1 recheck at
673.9 um. The stacks' M3 landing bars are 0.5 um wide across the vertical M3 tracks, every 0.54 um. No rectangle-only fault and
no short remain.

Own checks
----------

======================  ==============================================================================
Check                   Result
======================  ==============================================================================
Clock tree              FAIL: root to flop 529.5 to 609.6 ps against 595, skew 80.1 ps (passes 100);
                        tile pins 306.5 to 315.4 ps, top registers 529.5 to 609.6 ps (latest
                        ``gen_row[2].u_merge.above_data[68]_reg``), tile 251.9 to 286.1 ps
Flat timing             FAIL: setup -20.5 ps at SS and hold -11.1 ps at FF in func, capture and mbist
                        (the two paths above); shift passes (hold +4.0 ps at FF, was -2.8)
Vt share                SLVT 7.0% of the top's 61,969 cells, 8.5% of the chip's 359,145
Scan chains             8 segments of 1,300 flops, chains of 7,724 to 7,732, scan wire 3.72% of
                        1,156,606 um routed
Scan shift              PASS: every chain shifts through the routed netlists in its described length
                        and polarity
MBIST                   PASS: 2,593 core cycles, faulted macros flagged exactly
Four-state reset        PASS on the final netlists
Chain description       ``make scan-chain-order`` rewrote ``doc/scan_chains.rst`` unchanged
======================  ==============================================================================

Routed and extracted clock figures against the builds before:

==========================  ===============  ===============  ===============  ==========
Build                       Tile pins (ps)   Top registers    Root to flop     Skew (ps)
==========================  ===============  ===============  ===============  ==========
fbb99d4                     326.0 to 332.8   571.8 to 701.7   551.0 to 701.7   150.7
67d4670                     310.2 to 324.5   538.3 to 620.9   535.2 to 637.6   102.3
00ae88e                     318.4 to 321.8   532.0 to 615.9   532.0 to 615.9   84.0
7a001f1                     306.5 to 315.4   529.5 to 609.6   529.5 to 609.6   80.1
==========================  ===============  ===============  ===============  ==========

The trunk to the tile pins came out 1 to 10 ps later than the clock stage's 305.8 ps, against 13 to
16 ps in the build before. The tile's latest flop sits at 601.5 ps,
so the chip's insertion needs a trunk about 20 ps faster as well as an earlier target for the top's
registers.

Sign-off
--------

``signoff run signoff/npu_top.toml -j 12 --record`` (all checks, 167 minutes)::

  SIGNOFF FAIL npu_top (not signed off): 23 passed; failed: drc, lvs, record; open: routing, slack,
  clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

``drc``, ``lvs`` and ``record`` failed only because their pending rows no longer covered a miss, and
the rows were removed; the run wrote the top's 15 figures to ``runs/signoff.csv``. With the pending
list as it now stands, the same results give SIGNOFF OPEN.

=============  ===========================================  ===========================================
Check          00ae88e build                                7a001f1 build
=============  ===========================================  ===========================================
slack          setup -61.1 ps (11 endpoints), hold -11.5    setup -11.5 ps (5 endpoints), hold -10.5 ps
               ps at FF (158 endpoints)                     at FF (55 endpoints)
electrical     237 slew pins, worst 0.469 ns                9 slew pins at SS, worst 0.42 ns
                                                            (``gen_row[1].u_status.above_fail[154]_reg/D``)
clocks         ``tck`` slew 230.6 ps on 106 pins            ``tck`` slew 220.5 ps on 105 pins; the root's
                                                            input is no longer over
drc            672 windows: 2 M4.AUX.3, 2 M5.AUX.3          672 windows: no judged marker, passes
lvs            1 short (VDD to a hold chain)                clean, passes
routing        13 markers                                   2 M3 spacing faults at the VSS stacks
IR drop        VDD 1.51%, VSS 1.55%, pass                   VDD 1.58%, VSS 1.54%, pass
=============  ===========================================  ===========================================

Passed as before: lock, size, structure, design, bench (17 runs), coverage, rtl, equiv, gatesim,
mutants, grid, crossings, macros, placement, power, parasitics, corners, constrained, exceptions, sdc,
ir, levels and goals.

The ``tck`` wire repeaters took the root's input off the slew list, but the tree builder's leaves over
the TAP's data registers, which spread up the spine with the MBIST fail flags that they capture, still
have slow edges; the far-sink split acts only on leaves spanning more than 100 um, and these leaves
need a tighter bound. The nine slew pins are long nets whose extracted slew stayed over the limit at
the 45% margin, so the rest must come from the repair on extracted parasitics.

Not run on this build: the repair on extracted parasitics and its route (the ECO stage), and the
broken-view cases of ``make check-views-fails``. The in-session incremental route that the ECO needs
was started as a trial on a copy of the routed tile and stopped before its first route ended, to
leave the memory to the top's detailed route.
