Trial synthesis and the lane count
==================================

The tile was synthesized with the flow's own script (``flow/lib/synth.tcl``: LVT first, then RVT and
SLVT, ABC for delay, the 1.0667 ns clock) at both lane counts that the plan accepts. The 6-lane count
comes from a run-time copy of the tile RTL with the ``LANES`` default set to 6 (build/lanes6), the
8-lane count from ``make npu_tile-synth``. The top was synthesized by ``make npu_top-synth`` with the
tile as a hard macro.

=========================  ===========  ===========  ==============================
Level                      Cells        Estimate     Throughput (cycle model)
=========================  ===========  ===========  ==============================
``npu_tile``, LANES = 6    21,254       25,000       4.84 entries a cycle, lowest tile
``npu_tile``, LANES = 8    27,310       25,000       6.03 entries a cycle, lowest tile
``npu_top``                41,741       15,000
=========================  ===========  ===========  ==============================

We keep ``LANES = 8``. It is also the count nearest the 25,000-cell estimate (9% over, against 15%
under at 6 lanes), and 6 lanes cannot reach the specification's 5.6 entries a cycle per tile, since
six lanes at the modelled 0.82 entries a lane give 4.9 at best.

The tile is about 9% over its estimate. The lanes take about two thirds of it: the 16:1 data crossbar,
the FIFO head multiplexer, the four accumulators and about 600 flip-flops each.

The top is far over its estimate of 15,000 cells. The four-entry drain buffer of each tile (about
3,600 flip-flops), the broadcast register of each tile row (about 2,200), the 32-bit counters and the
TAP's 160-bit result register come to about 10,600 flip-flops before any logic. The count is under
the 45,000 that the size check allows (1.5 times the specification's 30,000-cell ceiling), and the
estimate is corrected here, not met by cutting function.
