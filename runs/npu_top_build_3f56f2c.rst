Top laid out at 3f56f2c with the constraints read on parasitics
================================================================

``make NUM_THREADS=4 npu_top-final`` at 3f56f2c laid the top out again from its clock stage, on the
tile of ``runs/npu_tile_signoff_24ac895.rst``. Synthesis, floorplan, placement and scan are those of
the b4d94fa build (``runs/npu_top_build_b4d94fa.rst``), since none of their inputs changed. Two
changes in the top's back end (``flow/npu_top/backend.tcl``) against b4d94fa:

- The constraints are read again on the first global-route estimate and after each SPEF (40ae750),
  so the stream budgets count from a tree with its wire delay.
- The hold repair is called again for as long as each call improves the worst hold slack
  (3f56f2c).

Stages
------

==============  ==========  =========  ==========  ==================================================
Stage           Setup (ps)  Hold (ps)  Cells       Other
==============  ==========  =========  ==========  ==================================================
Clock tree      +6.3        +7.7       57,109      683 hold buffers in two calls (551 at b4d94fa, to
                                                   -16.9 ps); tile pins 287.0 to 287.2 ps at SS
Global route    -73.2       +6.4       61,772      no overflow, 175 s route, 2,794 s repair (4,166 s
                                                   at b4d94fa); stream offset 108.4 ps; 1,211 hold
                                                   buffers in one call (1,807 at b4d94fa)
Detailed route  n/a         n/a        61,772      3 markers after iteration 7, 8 threads, 3,793 s,
                                                   peak 39.8 GB
Final           see below   see below  61,772      extracted
==============  ==========  =========  ==========  ==================================================

The final stage's own report gives -178.0 ps and -181.9 ps, on the stream ports. Its script is shared
with the tile and does not load the top's back end, so it reads the constraints before the SPEF and
takes the stream offset as 278 ps. Sign-off, the stream-port script and flat timing read the SPEF
first, and their figures are the ones below.

Hold repair
-----------

On b4d94fa's clock-stage database a second ``repair_timing -hold`` took the 321 endpoints still under
the 10 ps margin from -16.0 ps to +10.0 ps with 310 buffers, where the first call had ended on a pass
that inserted nothing. The flow now calls the repair again while each call improves. In this build
the clock stage needed two calls::

  [INFO RSZ-0032] Inserted 551 hold buffers.
  hold repair call 1: worst hold slack -89.8 to -16.9 ps
  [INFO RSZ-0046] Found 107 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 132 hold buffers.
  hold repair call 2: worst hold slack -16.9 to 10.0 ps

The global-route stage ended in one call (-17.3 ps to +10.0 ps).

Stream offset on parasitics
---------------------------

The global-route stage read its constraints again once its routes were in::

  constraints read again on parasitics, stream offset 108.4 ps

At b4d94fa it had worked with 278.0 ps. Sign-off's offset on the extracted parasitics is 59.7 ps at SS
and 43.1 ps at FF, so the global-route estimate still puts the tree about 49 ps early at SS. That
errs on the safe side for the input setup and the output hold, which are the checks that the offset
moves.

Stream ports against the fabric
-------------------------------

``scripts/stream_ports.tcl`` on each build's final database, func, SPEF before SDC as sign-off reads
them:

==========================  ===========  ===========  ===========  ===========
Stream check, func          SS b4d94fa   SS 3f56f2c   FF b4d94fa   FF 3f56f2c
==========================  ===========  ===========  ===========  ===========
Offset (ps)                 56.7         59.7         40.6         43.1
Input setup (ps)            +129.9       +56.3        +279.8       +265.0
Output hold (ps)            +381.1       +123.3       +183.2       +63.5
Input hold (ps)             +15.2        +38.3        -8.1         +2.0
Output setup (ps)           +25.4        +188.2       +285.4       +346.5
==========================  ===========  ===========  ===========  ===========

Every stream check passes at both corners, the input hold at FF again. The hold chains that b4d94fa
gave every stream output for its wrong offset are gone, and the output setup at SS is back from
+25.4 ps to +188.2 ps. Lines from the reports::

  func SS: stream offset 59.7 ps, input setup 56.3 ps, output hold 123.3 ps
     539.66 1111.52 ^ input external delay
            56.32   slack (MET)    s_axis_tvalid -> u_stream_in.gen_entry[1].u_gate.u_icg_region_7/ENA
  func FF: stream offset 43.1 ps, input setup 265.0 ps, output hold 63.5 ps
            input_hold_ps 2.0

Clock
-----

``make check-clock-top`` on the final database, SS, extracted::

  npu_top: tile pins 285.7 to 302.0 ps (latest u_tile2/clk)
  npu_top: own registers 507.1 to 587.4 ps (latest gen_row[1].u_merge.u_right_buffer.write_pointer[0]_reg/CLK)
  npu_top: root to flop 507.1 to 590.7 ps with the tile's 252.1 to 288.7 ps, skew 83.5 ps

The chip's insertion stays inside 595 ps and its skew inside 100 ps. The tile pins spread over 16.3 ps
where b4d94fa had 2.5 ps (293.0 to 295.5 ps), which was not looked into further.

Sign-off
--------

``signoff run signoff/npu_top.toml -j 12 --record`` on this build, every check. Lock, size,
structure, design, bench (17 runs), coverage, equiv, gatesim (24 runs), mutants, grid, power, LVS,
macros, DRC, crossings, parasitics, corners, placement and IR pass. DRC passes, on its first run since 7a001f1.

==================  ============================  ============================
Mode                Setup SS / TT / FF (ps)       Hold SS / TT / FF (ps)
==================  ============================  ============================
func, capture,      -94.7 / +25.9 / +99.0         +6.7 / +3.5 / -3.8
mbist
shift               -11.6 / +249.3 / +388.5       +6.7 / +3.5 / -3.8
==================  ============================  ============================

The misses::

  fail setup/func/SS: -0.094743 ns (at least 0), scan_in[7] to gen_row[2].u_merge.above_data[94]_reg/SI; 2 of 25901 endpoints miss, by 0.1017 ns in all
  fail setup/shift/SS: -0.01158 ns (at least 0), gen_row[0].u_status.fail[7]_reg/QN to u_tap.data_next[2]_reg/D; 1 of 25965 endpoints miss
  fail hold/func/FF: -0.003787 ns (at least 0), u_tile1/drain_data[87] to gen_row[1].u_merge.u_left_buffer.entries[305]_reg/D; 6 of 25943 endpoints miss, by 0.01115 ns in all
  fail slew/func/SS: 5 pins over; worst wire21380/A 0.4348 ns (at most 0.32), _64646_/A1 0.3869 ns (at most 0.32)
  fail registers: 92 of 10617 registers' next states differ from the RTL: u_requant.partial_1[1][0], ...

The second setup endpoint in func is the TAP's capture of row 0's fail flags at -7.0 ps.

The verdict line::

  SIGNOFF FAIL npu_top (not signed off): 25 passed; failed: rtl; open: routing, slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

``rtl`` had no pending row. One is now listed, and ``signoff run --only rtl`` then reads the same
miss as open. Routing judges the router's 3 markers, M3 spacing
between VSS via stacks and signal wires at (165.8, 935.8), (176.6, 732.2) and (208.9, 15.1) um; the
last two are where b4d94fa had two of its three. IR is 1.51% on VDD and 1.54% on VSS, power 518.3 mW,
coverage 99.8% of lines and branches and mutants 100% and 95.0%. The run took 113 minutes at -j 12
and wrote the top's 15 figures to ``runs/signoff.csv``.

Flat timing
-----------

``make check-flat-timing NUM_THREADS=2`` on both final netlists with their extracted parasitics::

  FAIL flat_timing: func SS: setup -95.9 ps, hold 19.3 ps
  FAIL flat_timing: func FF: setup 89.0 ps, hold -3.5 ps
  FAIL flat_timing: shift FF: setup 697.3 ps, hold -3.5 ps

Shift at SS passes (setup +549.0 ps, hold +32.7 ps), and capture and mbist read as func. The setup
misses are the same two paths as sign-off's (``scan_in[7]`` at -95.9 ps, the TAP's capture at -9.6 ps).
The hold miss is row 0's status registers (``above_retire[14]`` into
``gen_tile[3].gen_register.retire_q[2]``, -3.5 ps), with 67 ps between their clocks at FF.

Against the figures that stood before
-------------------------------------

=====================================  ============  =============  =============
Figure                                 ea94720       b4d94fa        3f56f2c
=====================================  ============  =============  =============
Setup at SS, func, capture, mbist      +16.3 ps      -28.4 ps       -94.7 ps
Setup at SS, shift                     +11.4 ps      -33.2 ps       -11.6 ps
Hold at FF, every mode                 -8.0 ps, 15   -15.9 ps, 7    -3.8 ps, 6
                                       endpoints     endpoints      endpoints
Flat timing, setup at SS               +7.9 ps       -31.8 ps       -95.9 ps
Flat timing, hold at FF                -2.0 ps       -18.7 ps       -3.5 ps
Stream input hold at FF                passes        -8.1 ps        +2.0 ps
=====================================  ============  =============  =============

Hold at FF, the stream input hold and the shift setup are back within what ea94720 met or better.
Setup in func at SS and flat setup are not: a new path from the ``scan_in[7]`` port misses by 94.7 ps.

The scan_in[7] path
-------------------

``scan_in[7]`` enters on the west edge at y = 40 um, and the first flop of chain 7 is row 2's
``u_merge.above_data[94]``, about 880 um away. The constraints time the port at the functional clock
with 213.3 ps of input delay, since scan_en is held low in func, capture and mbist and the scan path
still has its setup check. The wire is repeated by nine BUFx16f, and the router put the long nets on
M2, M3 and M5. From the final database, one net has 115 um of M3, another 43 um of M3 and 60 um of
M2, and the net into ``wire21380`` has 55 um of M2 and 154 um of M5. That net reaches ``wire21380/A`` at 0.435 ns of slew,
the worst slew pin. At b4d94fa the same path passed with +109.4 ps in sign-off.

The global-route repair ended its setup pass at +9.1 ps, and after the legalization and the incremental
route that follow it the stage's report read -73.2 ps on this path, so the path was lost after the
last repair of the stage and not by the repair. The flow has no repair after the global route's
incremental pass and none on the extracted parasitics in the chain.

Register matching with the RTL
------------------------------

Sign-off's ``rtl`` check fails on the requantizer. The synthesized netlist names the registers of
``partial_1`` (four tokens of two 28-bit halves) as two words of 112 bits
(``u_requant.partial_1[0..1][0..111]``), where the check's own reading of the RTL has four words of 56
bits. Paired by name, 92 registers differ, 57 of the netlist have no partner, and 35 ``product_2``
registers and one saturation register are left unmatched. ``equiv`` (final netlist against the synthesized one) and ``gatesim``
(the bench on both netlists) pass. This synthesis was made on this machine at b4d94fa and was not
checked by ``rtl`` before. The 7a001f1 synthesis, on the earlier machine, passed it.

Own checks
----------

On the final netlists of this build: the chain description that ``make scan-chain-order`` writes is
unchanged, the scan shift simulation passes every chain at both levels (chains of 7,725 to 7,734
cycles), the MBIST netlist run passes (2,593 core cycles, faulted macros flagged exactly), the
four-state reset run passes (``XCHECK PASS``), SLVT is 6.5% of the top's cells and 8.4% of the chip,
and scan wire is 4.18% of the top's signal wire.

Not run on this build: the ECO stage and the hand-off package.
