Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it. They worked concrete
cases through it and recomputed its budgets, and each fault below was shown with a failing case. The
plan was then fixed. A second review found six more cases, which the interface specification closes.

Bench runs are selected with ``+test=NAME`` in the top-level testbench (``tb/npu_top_tb.sv``). Layout
runs that have not been run yet are marked so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Only fills were held off, and only by the tiles' own busy, which returns about 14 cycles after the
       start. A weight load sent right after a fill rewrote the lists of running lanes, and a second
       fill right behind the first overwrote words 0 to 13 of every bank. With the output stalled, two
       groups' results interleaved.
     - high
     - A busy flag per tile in the stream input. A fill waits for every flag and a weight load for its
       own tile's flag. Results carry the group parity.
     - ``fill_race``, ``backpressure``
   * - R2
     - With four or five lists a lane, the slowest of 64 lanes held every fill and the lowest tile fell
       to 5.38 entries a cycle. The entries-left priority needed a count that the format did not carry.
     - high
     - Entry total in the lane header drives the priority bit. The sustained workload gives every lane
       the same list count, and the figure is taken per tile between fills, lowest tile reported.
     - ``workload``, cycle model at 6 and 8 lanes (plan, section Throughput)
   * - R3
     - With the odd lanes on the upper half of a buffer, a 27-beat load never wrote their headers, and
       they ran the previous layer's lists under the new layer's tags.
     - high
     - Lanes interleaved by word parity. A load marks every lane unloaded, and a lane is loaded only
       when its header word is written.
     - ``short_load``
   * - R4
     - Ten lanes need five weight buffers, 640 bits a beat against 512, and a fifth macro that the east
       band cannot hold. The lane rate also falls to about 0.73.
     - medium
     - Trial synthesis chooses 6 or 8 lanes. Ten would need a new load format, floorplan and review.
     - Trial synthesis at 6 and 8 lanes: 21,254 and 27,310 cells; 8 lanes kept (run record Trial synthesis and the lane count)
   * - R5
     - With each side of the register-port handshake on its own reset, ``rst_n`` alone after a write
       replayed it, a write in the first ``reg_clk`` cycle after ``rst_n`` was acknowledged and lost,
       and ``reg_rst_n`` in mid-write made a phantom access.
     - high
     - Both sides held in reset while either reset is asserted, each reset synchronized into the other
       domain. Acknowledge only with both domains out of reset. An open access is done whole or not at
       all.
     - ``regport``, ``core_reset``
   * - R6
     - With ``trst_n`` synchronized and TCK stopped at power-up, the TAP state and instruction register
       stayed unknown and could select an MBIST run. After release the first instruction load was lost
       to two more edges in Test-Logic-Reset.
     - high
     - TAP controller and instruction register on asynchronous-reset flops cleared by ``trst_n``. Only
       signals leaving ``tck`` are synchronized.
     - ``tap``, four-state reset simulation with ``tck`` held (not yet run)
   * - R7
     - Plain synchronizers with a synchronous reset left ``s_axis_tready`` high for up to three edges
       after ``rst_n`` fell, so beats were accepted in reset and lost. ``m_axis_tvalid`` and ``reg_ack``
       did the same.
     - high
     - Reset synchronizers that assert at once, held inactive by ``test_mode``, gate the three
       handshakes. The input waits for the tiles' pipelined reset.
     - ``core_reset``
   * - R8
     - A lane stopped only at end of list. After MBIST (all words zero) or with a list count above the
       lists present, it added feature 0 without end, its tile never finished and every later fill was
       held.
     - medium
     - A lane stops at the last entry of its region and counts a lane error. MBIST is refused while a
       tile is busy, and a run leaves every lane unloaded.
     - ``overrun``, ``mbist``
   * - R9
     - From a ``clk`` pin at the foot of the spine, the top row's tile pins are 826 um away, 244 to
       280 ps with RVT buffers. With 320 ps in the tile the total reached 600 ps against 595.
     - high
     - ``clk`` enters on the west edge at mid-height of the tile stack, with a trunk from the middle of
       the spine (512 um at most). LVT clock buffers. Split 200 ps top, 320 ps tile, 75 ps spare.
     - Tile clock-tree run (225 to 313 ps from the pin, routed), top clock-tree run (631 to 734 ps
       root to flop at the estimate: ``runs/npu_top_route.rst``), flat insertion on the routed top
       (545 to 682 ps root to flop, skew 137 ps, both misses: ``scripts/check_clock_tree.tcl``)
   * - R10
     - At 1.7 to 2.1 W/mm2, with each bump modelled as one point, the top's drop read 2.9 to 3.6%
       against its share of 1.8%. Alternating rails also put each rail's bumps about 71 um apart.
     - high
     - Bumps modelled as points on the M9 straps under each pad, rails in a checkerboard, wide and
       dense M8 and M9 straps. Split 0.4% tile and 2.0% top, 2.4% at workload power.
     - Signoff ir on the tile (0.62% against 0.4%, a local miss: ``runs/npu_tile_signoff.rst``) and on
       the routed top with its tiles' own power (2.99% on VDD and 2.80% on VSS against 2.0%, worst at
       tile pins, a miss: ``runs/npu_top_signoff.rst``); the early grid-only top run not run
   * - R11
     - Eight drain buses registered at every row needed about 1,650 vertical wires at the south end of
       the spine and brought the top to 20,000 to 25,000 cells.
     - medium
     - One drain bus merged row by row (877 wires, 39% of the tracks). Broadcast stages only where
       timing needs them. The top estimate is corrected by trial synthesis.
     - Top global route with tile abstracts (no overflow on any layer: ``runs/npu_top_route.rst``;
       usage over the spine alone not mapped), top synthesis cell count (41,741:
       ``runs/trial_synthesis.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A tile with no loaded lane had no result to report, so nothing cleared its busy flag and every
       later fill waited on it.
     - high
     - Every start is answered by exactly one done token, sent on the drain behind the tile's last
       result, also with no lane loaded. Only that token clears the busy flag.
     - ``short_load``, ``core_reset``
   * - S2
     - A busy flag cleared when the tile went idle, while its last results were still in the merge
       stages. Results of the next group could then leave before the previous group's end-of-group
       beat.
     - high
     - A flag clears only when every result of the tile has passed the merge stages, and the next fill
       waits for all flags. The end-of-group beat follows the last result of its group.
     - ``backpressure``, ``fill_race``
   * - S3
     - After ``rst_n`` in the middle of an input packet, the rest of the packet was taken as a new one
       and written from word 0.
     - high
     - ``rst_n`` abandons open packets on both streams. Source and sink share the reset and restart at
       beat 0 of a new packet.
     - ``core_reset``
   * - S4
     - An MBIST start was taken during a fill or a weight load and overwrote the macros under it, and
       the input stayed ready during the run, so beats accepted then were lost.
     - high
     - A start is refused while a packet is open or beats are in the input buffer or broadcast
       pipeline. ``s_axis_tready`` is low for the whole run.
     - ``mbist``
   * - S5
     - A register access whose request was held high through a reset was performed twice, or
       performed and never acknowledged.
     - medium
     - Every access is safe to repeat. A request still high after either reset is a new access, done
       and acknowledged.
     - ``regport``, ``core_reset``
   * - S6
     - With ``test_mode`` on the clock gates' test enable, the gates were also open in capture, so a
       fault in a functional enable was never observed.
     - medium
     - ``scan_en`` drives the test enable, so functional enables act in capture. ``test_mode`` only
       holds the reset synchronizers inactive.
     - Scan shift simulation through every chain, capture-mode timing at both levels (not yet run)
