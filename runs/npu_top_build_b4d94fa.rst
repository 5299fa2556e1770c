Top built at b4d94fa with the stream budgets from the fabric's endpoints
=========================================================================

On a new machine, with the build folder empty, ``make NUM_THREADS=4 npu_top-final`` at b4d94fa built
the top from its synthesis to its GDS on the tile of ``runs/npu_tile_signoff_24ac895.rst``. Changes
against the ea94720 build:

- The stream budgets count from the fabric's endpoints at 595 ps. Each stream input's maximum delay
  gains, and each stream output's minimum delay loses, the distance from the registers' mean ``clk``
  arrival to 595 ps at SS, scaled by 0.80 at TT and 0.68 at FF (the plan, Clocks and crossings).
- Each side's trunk repeater and side buffer are SLVT BUFx24 (they were LVT).
- ``tck`` and ``reg_clk`` leaf buffers over 20 um from their registers' centre move to it (5 moved).

The ECO stage was not run. Its clock step (``flow/npu_top/eco_clock.tcl``) ran at 38f7d62 on the
ea94720 route (``runs/npu_top_eco_trunk.rst``); the clock stage now makes its trunk swap and leaf move.

Stages
------

==============  ==========  =========  ==========  ==================================================
Stage           Setup (ps)  Hold (ps)  Cells       Other
==============  ==========  =========  ==========  ==================================================
Synthesis       +177.3      -14.5      41,375      netlist timing, no wires
Placement       -102.1      -7.9       46,041      80% utilization, ideal clocks
Scan            -116.2      -6.9       46,796      chains of 7,725 to 7,734 flops, 73 lockup latches
Clock tree      +6.3        -16.0      56,977      551 hold buffers, repair stopped on RSZ-0064;
                                                   tile pins 287.0 to 287.2 ps at SS (302.7 at
                                                   ea94720), top registers 498.5 to 572.6 ps
Global route    -127.2      -48.7      62,285      no overflow, 225 s route, 4,166 s repair; the
                                                   stream offset read as 278 ps (below)
Detailed route  n/a         n/a        62,285      3 markers after iteration 7, 8 threads, 4,623 s,
                                                   peak 35.5 GB
Final           -109.7      -67.5      62,285      extracted, with the stream offset read as 278 ps
==============  ==========  =========  ==========  ==================================================

The clock stage's hold repair ended after one pass with 551 buffers at -16.9 ps, where the same
stage took 4,041 buffers to +7.7 ps at ea94720. The misses left are scan links from row 1's drain
buffers into row 0's status and merge registers. The OpenROAD installed on this machine also
parts from the earlier one in the tile's global-route repair (``runs/npu_tile_signoff_24ac895.rst``),
which was not examined further.

Stream offset read without parasitics
-------------------------------------

The SDC takes the offset from the registers' mean arrival when it is read. The global-route stage
reads its constraints before any parasitics, when the tree has no wire delay, and the final stage
before it reads the SPEF. On this build's clock-stage database, read that way, the mean is 317.0 ps
at SS and 190.5 ps at FF, and the offset comes out at 278.0 ps::

  no parasitics: fabric_offset 277.9560073396044
    mean ss 317.0439926603956
    mean ff 190.49094595573453

So the global-route repair timed ``m_axis_tready`` with 758.0 ps of input delay and the stream
outputs with a hold requirement of 278.0 ps. It upsized the ``m_axis_tready`` paths to the output
registers (-252.3 ps to -126.8 ps) and gave each stream output a chain of up to 13 BUFx2 hold
buffers (1,807 hold buffers in the stage)::

  m_axis_tdata[36]_reg/QN -> m_axis_tdata[36] (output), FF, hold
      278.0  588.3   output external delay
                     -48.70 slack (VIOLATED)

The same database read again on its global routes gives a mean of 487.3 ps at SS and 313.2 ps at FF
and an offset of 107.7 ps. Sign-off, the project's stream-port script and the hand-off SDC read the
SPEF first and are not affected. From 40ae750 the top's back end reads the constraints again on the
first global-route estimate and after each SPEF (``flow/npu_top/backend.tcl``). That reruns the top
from its clock stage, which has not been done yet. The final stage's own report still reads the
constraints before the SPEF, since its script is shared with the signed-off tile.

Stream ports against the fabric
-------------------------------

The ea94720 database was lost with the machine, so the stream ports were timed on this build's
final database instead, once with the constraints before the change (24ac895, counted from the
registers' mean) and once with those after it. ``scripts/stream_ports.tcl`` times the top with its
tiles by their Liberty, reads the SPEF before the SDC as sign-off does, and takes the constraints
from the working folder, so it ran in a checkout of each commit, func mode:

==========================  ===========  ===========  ===========  ===========
Stream check, func          SS before    SS after     FF before    FF after
==========================  ===========  ===========  ===========  ===========
Offset (ps)                 0            56.7         0            40.6
Input setup (ps)            +186.6       +129.9       +320.4       +279.8
Output hold (ps)            +437.8       +381.1       +223.8       +183.2
Input hold (ps)             +15.2        +15.2        -8.1         -8.1
Output setup (ps)           +25.4        +25.4        +285.4       +285.4
==========================  ===========  ===========  ===========  ===========

The registers' mean is 538.3 ps at SS and 364.0 ps at FF on the extracted parasitics, a ratio of
0.676 against the 0.68 that the SDC assumes for the fabric. Lines from the reports after the change::

  SS, setup: s_axis_tvalid -> u_stream_in.gen_entry[1].u_gate.u_icg_region_7/ENA
     576.02  576.02   clock network delay (propagated)
     536.68 1112.70 v input external delay
            129.89   slack (MET)
  SS, hold: u_core_reset.stage2_reg -> m_axis_tvalid (output)
      56.68  565.29   output external delay
            381.14   slack (MET)
  FF, hold: m_axis_tlast_reg -> m_axis_tlast (output), 40.6 ps offset
            183.2    slack (MET)

Both checks that the change moves pass at both corners, by the hold chains that the global-route
repair added for its wrong offset. The input hold miss at FF (``s_axis_tvalid`` into the stream
input's clock gates, -8.1 ps) is the same before and after, since the input minimum still counts
from the registers' mean.

Clock
-----

``make check-clock-top`` on the final database, SS, extracted::

  npu_top: tile pins 293.0 to 295.5 ps (latest u_tile3/clk)
  npu_top: own registers 509.0 to 587.1 ps (latest u_registers.lane_errors[0][26]_reg/CLK)
  npu_top: root to flop 509.0 to 587.1 ps with the tile's 252.1 to 288.7 ps, skew 78.0 ps

The chip's insertion meets the 595 ps limit in the chain for the first time (601.3 ps at ea94720).

Flat timing
-----------

``make check-flat-timing NUM_THREADS=2`` on both final netlists with their extracted parasitics::

  func ss: setup -31.8 ps, hold 8.8 ps, stream input setup 129.5 ps, stream output hold 380.8 ps
  func ff: setup 238.0 ps, hold -18.7 ps, stream input setup 278.9 ps, stream output hold 183.6 ps
  shift ss: setup 579.4 ps, hold 16.0 ps
  shift ff: setup 720.2 ps, hold -14.3 ps

Capture and mbist read as func. The setup misses at SS are the TAP's capture of row 0's fail flags
(``u_tap.data_next[2]_reg/D``, -31.8 ps against the 1,000 ps crossing bound) and the row reset into
``gen_row[1].u_status.above_retire[24]_reg`` (-21.0 ps). The hold misses at FF are the ``scan_in``
ports into the first flops of chains 1 and 7 (``u_registers.lane_errors``, -18.7 ps) and
``m_axis_tready`` into the output registers (``u_output.valid_q_reg``, -6.7 ps), which the
global-route repair had sped up for its wrong offset. The five worst endpoints of each path group
are the top's.

Sign-off
--------

``signoff run signoff/npu_top.toml --only timing -j 6`` on this build (56 minutes). ``corners``,
``parasitics``, ``sdc``, ``constrained`` and ``exceptions`` pass, and ``clocks`` passes every item
(clock slew 43.4 ps at TT, port skew 76.9 ps), so the ``tck`` leaf move has closed the clock slew in
the chain. ``slack`` and ``electrical`` stay open::

  fail setup/func/SS: -0.028371 ns (at least 0), gen_row[0].u_status.fail[7]_reg/QN to u_tap.data_next[2]_reg/D; 2 of 25901 endpoints miss
  fail setup/shift/SS: -0.033188 ns (at least 0), gen_row[0].u_status.fail[7]_reg/QN to u_tap.data_next[2]_reg/D; 1 of 25965 endpoints miss
  fail hold/func/FF: -0.015947 ns (at least 0), scan_in[0] to u_registers.lane_errors[1][26]_reg/SI; 7 of 25943 endpoints miss
  fail slew/func/SS: 5 pins over; worst _64646_/A1 0.3905 ns (at most 0.32), _56826_/A 0.3903 ns (at most 0.32)

==================  ============================  ============================
Mode                Setup SS / TT / FF (ps)       Hold SS / TT / FF (ps)
==================  ============================  ============================
func, capture,      -28.4 / +194.8 / +245.2       +11.6 / +3.2 / -15.9
mbist
shift               -33.2 / +240.0 / +392.6       +11.6 / +3.2 / -15.9
==================  ============================  ============================

Sign-off's mean ``clk`` arrival at the top's registers is 530.6 ps at SS, 420.4 ps at TT and 356.6 ps
at FF, ratios of 0.792 and 0.672 against the 0.80 and 0.68 that the SDC assumes for the fabric. The
fabric's endpoints are so taken about 5 ps later at TT and FF than the block's own tree would put
them, which tightens both stream checks there. Sign-off's stream offset at SS is 64.4 ps (544.4 ps of
input delay in its ``effective.sdc``).

Layout checks (``signoff run signoff/npu_top.toml --only placement,macros,grid,routing,power,ir,lvs
-j 4``, 59 minutes): placement, macros, grid, power and IR pass (drop 1.51% on VDD and 1.54% on VSS
against 2.0%, power 518.4 mW). LVS passes, and sign-off asks for its pending row to go, so the
``data[106]`` short of every earlier route is not in this one. Routing judges the router's 3 markers::

  fail rules/Metal_Spacing/M3: 3 in .../routing/violations.txt: VSS and net21499 at 176.625 732.216 um,
    VSS and net29406 at 176.373 764.076 um, VSS and net31402 at 208.881 15.096 um

Not run on this build: the ECO stage, DRC, the function checks and a full sign-off run with
``--record``, so ``runs/signoff.csv`` keeps the top's earlier figures.
