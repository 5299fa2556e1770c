Top rebuilt from an empty build folder at 5a96e62
=================================================

On a new machine with an empty build folder, after the tile of ``runs/npu_tile_signoff_9d273fe.rst``,
``make NUM_THREADS=4 npu_top-scan`` at fa081ff built the top's synthesis, floorplan, placement and
scan stitching, and ``make NUM_THREADS=4 npu_top-final`` at 5a96e62 went on from the clock stage. None
of the first four stages' inputs differs between the two commits. The changes against the 7a001f1
build answer its sign-off misses (``runs/npu_top_signoff_7a001f1.rst``):

- RTL: the drain merge selects its output from the row's own choice, and the ready from the row below
  only enables the grant, the pops and the output register's clock gate (``doc/plan.rst``, RTL freeze).
- Clock: registers fed by a band register within 30 um above the band hang on the band, applied until
  nothing more joins (716 registers); ``tck`` leaves spanning over 40 um are split into 30 um groups;
  the trunk wire from the centre to each side buffer has a repeater halfway (``runs/npu_top_clock.rst``).

Stages
------

==============  ==========  =========  ==========  ==================================================
Stage           Setup (ps)  Hold (ps)  Cells       Other
==============  ==========  =========  ==========  ==================================================
Synthesis       +256.3      -14.5      41,505      netlist timing, no wires
Placement       -144.9      -7.2       44,827      80% utilization, no timing repair at this stage
Scan            -151.3      -5.5       45,573      8 segments of 1,300 flops, chains 7,724 to 7,732
Clock tree      +8.0        +7.8       56,683      2,498 hold buffers; tile pins 302.7 to 302.9 ps,
                                                   top registers 513.9 to 588.8 ps at SS
Global route    stopped     n/a        n/a         ``[ERROR GRT-0228] Horizontal edge usage exceeds
                                                   the maximum allowed. (434, 64) usage=65535
                                                   limit=3300`` in the first iteration of
                                                   ``repair_timing -setup``
==============  ==========  =========  ==========  ==================================================

Setup and hold are the stages' own reports (SS and FF, the flow's SDC, estimated parasitics). The
placement and scan figures have no timing repair behind them; the clock stage's repair met them.

Global route
------------

Global routing itself ended without overflow in 5 minutes (M3 at 30.6%, M5 at 29.5%, M6 at 1.0% and M7
at 8.2% of their capacity), and ``repair_design`` inserted 3,338 buffers in 1,917 nets and resized 854
cells. The setup repair that followed stopped in its first iteration on GRT-0228 with an edge usage of
65,535, the largest 16-bit count, where the limit is 3,300: a usage that went below zero and wrapped,
in the router's incremental update of the nets that a repair move changes. The 7a001f1 build ran the
same stage script without it. Its cause in the router was not found. Three trials ran the stage's script, with changes, on copies of ``5_cts.odb`` in
scratch folders:

- Buffer removal left out of both repairs (``repair_timing ... -skip_buffer_removal``): the setup
  repair ran through 1,381 passes, from -155.3 to -4.1 ps on its estimate (217 buffers, 466 resized
  cells, 4 clones, 129 pin swaps), and the hold repair inserted 1,285 buffers. After the incremental
  route of the changed nets the stage's report read setup -32.8 ps (TNS -484.6 ps) and hold +2.4
  ps, with 61,527 cells, no overflow and 2,933 s of repair.
- Repair on placement parasitics: stopped after its hold repair, since without the clock stage's
  wire setting the clock nets took the platform's 51 ohm/um, and the repair saw hold misses of
  -96.6 ps that do not exist (3,946 buffers).
- Buffering, cloning and buffer removal all left out of the setup repair: stopped once the first
  trial had run through.

The first trial's form is committed in 7e4f61a (``flow/npu_top/backend.tcl`` adds the flag while
the parasitics come from global routes). Its worst paths after the incremental route are no longer
the merge's but the requantizer's shift into the output FIFO, whose entries the estimate's route
made slower than the repair had seen::

  -32.8 ps  u_requant.shift_2[0]_reg -> u_output.entries[324]_reg/D
  -32.5 ps  u_requant.shift_2[0]_reg -> u_output.entries[226]_reg/D
  -16.0 ps  scan_in[7] -> gen_row[2].u_broadcast.last_reg/SI

Before any repair, the global-route estimate's worst setup paths were (SS)::

  -146.5 ps  u_core_reset.stage2_reg -> u_registers.retired[1][16]_reg/D
             (the core reset's fan-out, four repeaters and an AND3, 1,113 ps of data path)
  -142.8 ps  gen_row[3].u_merge.u_right_buffer.count[0]_reg -> gen_row[2].u_merge.above_data[95]_reg/D
             (the buffer's head-valid into row 3's choice and its 112-bit select, whose output
             registers span five 60 um clock regions: 122 and 138 ps on two wire repeaters)

So the merge's ready is off its critical path, but its select still crosses the spread of its 112
output registers in the same cycle. The 7a001f1 build's repair ended at -4.8 ps at global route; its
estimate before repair was not recorded.

Detailed route of the trial
---------------------------

``flow/lib/route.tcl`` ran on the first trial's ``6_grt.odb`` at 8 threads, with nothing else
running. Its markers went 14,342, 2,435, 1,442, 72, 26, 24 and 24 through iterations 0 to 6 (about
65 minutes, at 31 to 34 GB). In iteration 7, the first of the stubborn tiles, the memory rose from
32 GB to 44.6 GB by 80% of its tiles, and the kernel killed the router at 49 GB of resident memory::

  Out of memory: Killed process 22419 (openroad.bin) total-vm:49958476kB, anon-rss:49006552kB

The 7a001f1 build's route ended its nine iterations at about 34 GB with 4 markers. The markers had
stood at 24 since the fifth iteration, so the stubborn iterations would have gained little here. For
the next route, the route stops after the guides iterations when the markers stand still, or runs
its stubborn iterations at fewer threads, so that it keeps a margin to the machine's 48 GB; neither
was tried.

Make with the flow of 7e4f61a
-----------------------------

``make NUM_THREADS=4 npu_top-grt`` at ff7cfee (the flow of 7e4f61a) ran the clock stage again, with
the same figures as above (+8.0 ps, +7.8 ps, 56,683 cells), and its global route's setup repair ran
through without GRT-0228: ``repair_design`` inserted 3,355 buffers in 1,926 nets, and the setup
repair ended at -4.1 ps on its estimate (220 buffers, 461 resized cells, 4 clones, 127 pin swaps),
close to but not the same as the trial's 3,338 buffers and 466 resized cells. The hold repair
inserted 1,270 buffers, and after the incremental route of the changed nets the stage's report read
setup -59.8 ps (TNS -1,114.9 ps), hold +0.7 ps, 61,532 cells, 3,159 s of repair. Its worst paths are
row 3's merge select again, from the left buffer's count into the output registers::

  -59.8 ps  gen_row[3].u_merge.u_left_buffer.count[0]_reg -> gen_row[2].u_merge.above_data[89]_reg/D
  -52.3 ps  gen_row[3].u_merge.u_left_buffer.count[0]_reg -> gen_row[2].u_merge.above_data[103]_reg/D

So the same flow gave -32.8 ps in the trial and -59.8 ps under make, on clock-stage databases with
the same figures; the two runs are not repeatable against each other, and the merge's select
fan-out across its 112 spread output registers is the path to fix first.

Not reached on this build: final views, extraction, sign-off and the own checks.
