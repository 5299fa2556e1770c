Top rebuilt on a new machine
============================

The build folder did not survive a move to a new machine, so both levels were built again from the
committed files. The tile came back as before. The top was built with the balanced clock tree of
``runs/npu_top_clock_ff.rst`` and with hold repair on, through global route, and its detailed route was
started by hand. Stages ran at four threads, detailed routing at eight.

Tile
----

``make npu_tile-final`` rebuilt the tile in about 40 minutes. Every figure we compared matches the routed
tile of 358e1fd, so its sign-off record (``runs/npu_tile_signoff.rst``) still describes it:

==============================  ==============================
Figure                          Rebuilt tile
==============================  ==============================
Cells synthesized, placed       27,290, 28,320
Chains                          803 (0 to 6), 804 (7)
Detailed route                  1,480 s, 0 router markers
Area, utilization               16,826 um2, 54%
Hold at FF, flow SDC            -6.6 ps (TNS -12.6)
Scan wire, routed               3.30% (13,575 of 411,403 um)
Insertion from clk pin, SS      225.0 to 313.1 ps
==============================  ==============================

Changes before the top was built
--------------------------------

- The top's clock stage read the tile's insertion from a file that only an earlier hand run had
  written, so a clean ``make`` stopped there (``couldn't open "build/npu_tile/5_cts.clock"``). The
  file is now a make product, written by the clock check from the final tile and its SS parasitics
  (``build/npu_tile/final/npu_tile.clock``), and the top's clock stage is stamped on its content.
- ``scan_out`` is gated by ``scan_en`` in the scan stitch, so the port is low outside shift, as in the
  RTL. The chain check passes an AND2 on the chain.
- func, capture and mbist leave out setup on the links into the tiles' ``scan_in`` pins, which reach
  only SI pins and carry no data while ``scan_en`` is low. The chain check now fails when a
  ``scan_in`` port has a functional load. It was run once on a copy of the tile with ``scan_in[3]``
  joined to a NAND2 input and failed:
  ``FAIL scan_chains: scan_in[3] also drives functional logic on net scan_in[3]``.
- The first form of that exception (``-to`` the pins) stopped CI's top synthesis check, since the
  tile views that CI writes from the placed tile have no scan arcs (``STA-1551 ... is not a valid
  endpoint``). It is now written with ``-through``. CI's early run then found that the exception
  matches no path before the chains are stitched, since the synthesized netlist ties those pins low.
  That item is a listed early row in ``signoff/pending``.
- A shift-mode hold exception on D pins between ``clk`` and ``reg_clk`` was tried and taken out
  again. CI's early run found it matches no path. The scan flops' D checks carry the condition
  ``!SE`` in the Liberty, so shift mode already drops them. The shift hold miss of the last
  sign-off run at those D pins is therefore not yet explained, and it stays listed.

The top database below was built with the ``-to`` form, which covers the same paths. A clean
``make`` reruns the top from synthesis on the committed form.

Top stages
----------

======================  ========  ========  ========  ========  ========  ===================
Stage                   Cells     WNS (ps)  TNS (ps)  Hold      Overflow  Note
======================  ========  ========  ========  ========  ========  ===================
Synthesis               41,328    +257.6    0         -14.5     n/a       no wires
Placement               44,169    -171.2    -3,492    -8.0      n/a       before repair
Scan                    44,921    -178.9    -4,524    -1.5      n/a       1,300 flops a segment
Clock tree, repaired    56,173    -2.7      -2.7      +3.5      n/a       9,067 hold buffers
Global route, repaired  57,713    -19.1     -36.4     +3.2      0         81% utilization
======================  ========  ========  ========  ========  ========  ===================

The worst paths at placement are the top's 32-bit lane error counters
(``u_registers.lane_errors[7][0]`` to ``[7][31]``, -171.2 ps), which setup repair in the clock stage
closed. After global route the worst is a merge buffer path from row 2 to row 1 (-19.1 ps), then five
requantization paths under 5 ps. Hold repair met at the stage's 10 ps margin with 9,067 buffers::

  [INFO RSZ-0032] Inserted 9067 hold buffers.
  Total         10944038       1930789           17.64%             0 /  0 /  0

The tree gives the tile clock pins 378.1 to 378.4 ps at SS and the top's registers 621.3 to 724.0 ps
(mean 648.2), at the placement estimate. With the tile's own 225.0 to 313.1 ps, root to flop through
a tile is 603 to 692 ps, so the 595 ps insertion limit is still missed by the trunk to the tile pins.

Detailed route
--------------

The detailed route of this database was run by hand with the stage's script (``flow/lib/route.tcl``,
eight threads), since ``make`` would have rebuilt the top from synthesis on the committed SDC form. It
ended in 66 minutes (3,965 s) with 21 router markers, at a peak of 44 GB, close to the machine's 47 GB::

  [INFO DRT-0199]   Number of violations = 21.
  [INFO DRT-0267] cpu time = 06:37:49, elapsed time = 01:04:23, memory = 41303.55 (MB), peak = 44153.34 (MB)
  Design area 264248 um^2 81% utilization.

The markers are of the two kinds left by the first routed top: 15 rectangle-only faults on the clock
trunk's double-width wires (``clk`` at its west pin on M5 and M6, ``clknet_clkbuf_trunk_centre`` and
``clknet_clkbuf_trunk_south`` near x = 167 to 173 um on M4 and M5), and 6 M3 spacing faults between
signal wires and VSS via stacks over the spine. The picture (``runs/npu_top_rebuild_route.png``, from
``flow/lib/image.tcl`` and ``flow/lib/image.py`` on this database) shows the top's cells in the spine
and along the south edge, where the streams enter.

Final views and own checks
--------------------------

The final stage (``flow/lib/finish.tcl``, by hand as for the route) wrote the database, netlist, DEF
and the SS and FF parasitics. With the extracted parasitics and the flow's SDC, the routed top misses
setup by 94.5 ps (TNS -1,359 ps) and hold by 17.4 ps (TNS -174 ps). The worst setup paths end in row 1's
merge buffer, from its ``above_ready`` register to 128 data registers (-94.5 ps), and at row 1's
status retire count from row 2's broadcast reset (-93.7 ps). They need repair after routing, which the
flow does not do yet.

The project's own checks were run on the final database and netlists:

=====================================  ====================================================  ======
Check                                  Result                                                Limit
=====================================  ====================================================  ======
Chains (``check_scan_chains.py``)      8 segments of 1,300 flops, every tile on every chain  5%
Scan wire, routed                      3.76% (42,005 of 1,116,854 um)                        6%
Clock, tile pins at SS, extracted      326.0 to 332.8 ps                                     n/a
Clock, root to flop through a tile     551.0 to 701.7 ps, skew 150.7 ps (FAIL)               595, 100
Four-state reset (``--netlist``)       XCHECK PASS, no unknown control output                none
MBIST (``mbist_netlist.py``)           PASS, 2,593 core cycles, faulted macros flagged       20,000
SLVT share (``check_vt_share.py``)     6.9% of the top's cells, 8.9% with its tiles          35%
Scan shift (``scan_shift.py``)         PASS, every chain in 7,724 or 7,732 cycles            n/a
=====================================  ====================================================  ======

The four-state run of the routed netlists passes now that ``scan_out`` is gated, where the routed top
of 8a9ca4f left all eight ports unknown. The top's own registers span 571.8 to 701.7 ps at SS, because
the tree balances them at FF as well, so the skew root to flop grew from 137 ps to 151 ps. The scan
shift simulation shifted every chain in its described length and polarity (chains of 7,724 and
7,732 cycles, through the ``scan_out`` gate). The flat timing script was not run.

Not done
--------

No sign-off run and no DRC have been run on the rebuilt top, so the top rows in ``signoff/pending``
other than the own checks still come from the run at 8a9ca4f. The route needs more memory than a
sign-off run beside it would leave, so the two must run one after the other.
