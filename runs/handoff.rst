Hand-off package and view read-back
===================================

``make handoff-package`` (``flow/handoff.mk``) collects the views that chip integration takes into one
folder with a manifest, and ``make check-views`` reads each view back once with a tool that consumes
it. We ran both on the final views of the fbb99d4 build, copied out of ``build/`` first because the top
is being rebuilt. Both targets take their sources as variables, so the runs pointed them at the copy.
We gave make the file beside the Makefile (``make -f Makefile -f flow/handoff.mk``), since the Makefile
did not include it yet::

  make handoff-package check-views HANDOFF_DIR=COPY/handoff HANDOFF_TOP_FINAL=COPY/npu_top/final \
    HANDOFF_TOP_VIEWS=COPY/npu_top/views HANDOFF_TILE_FINAL=COPY/npu_tile/final \
    HANDOFF_TILE_VIEWS=COPY/npu_tile/abstract

Sources
-------

- ``build/npu_top/final``, ``build/npu_tile/final`` and ``build/npu_tile/abstract`` of the fbb99d4
  build, copied unchanged.
- The top's LEF and Liberty had never been written for this build (``build/npu_top/views`` did not
  exist). We wrote them from the copied final database with ``flow/lib/views.tcl``, as the
  ``npu_top-views`` rule does, one session a corner. The slow session took 79 s and 3.0 GB.
- The mode SDCs are those of the current constraints (``constraints/BLOCK/MODE.sdc`` at 74192a3), read
  on the fbb99d4 database.

TT parasitics
-------------

The final stage writes ``SS.spef`` and copies it to ``FF.spef``, so no TT SPEF existed. The package
rule writes ``TT.spef`` into the final folder with ``flow/lib/spef_corner.tcl``, which extracts the
final database with the same rules and model index as the final stage. The extraction took about a
minute for the top::

  [INFO RCX-0045] Extract 59440 nets, 608922 rsegs, 608922 caps, 744955 ccs

At both levels the TT file equals ``SS.spef`` but for its ``*DATE`` line, as expected with one set of
extraction rules.

Package
-------

``make -j2 handoff-package`` from an empty package folder took 4 minutes and wrote 26 views and the manifest:

=========================  ================  ===============  ==========================================
View                       Top (bytes)       Tile (bytes)     Written by
=========================  ================  ===============  ==========================================
GDS                        308,940,876       82,376,884       final stage, tile merged in the top
LEF                        122,722           108,164          ``views.tcl``, ``tile_abstract.tcl``
Liberty SS, TT, FF         443,885 to        467,118 to       the same, one session a corner
                           444,367           468,810
Netlist                    88,160,974        22,336,986       final stage
SPEF SS, FF                143,621,304       72,534,865       final stage
SPEF TT                    143,621,306       72,534,867       ``spef_corner.tcl``
SDC func, capture, mbist   344,663           313,556          ``mode_sdc.tcl``
SDC shift                  340,653           322,553          ``mode_sdc.tcl``
=========================  ================  ===============  ==========================================

Each SDC is written by OpenSTA after the mode's own file has been read on the final database with the
tree built, so it names the registers that the port budgets refer to and needs neither
``constraints/npu_top/npu_top.sdc`` nor the sign-off's helper. The func file of the top, for example::

  set_input_delay 480.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {gen_row[0].u_merge.out_data[59]_reg/CLK}] [get_ports {m_axis_tready}]

Read-back
---------

``make -k -j2 check-views`` runs ``scripts/check_views.tcl`` in OpenROAD for the abstract, netlist,
SPEF and SDC checks and ``scripts/check_views.py`` in KLayout for the GDS. It took 2 minutes 51 seconds,
and every check passed:

==================  ======================================================================================
Check               Result
==================  ======================================================================================
Abstract, top       756 pins in the LEF and in each Liberty view, 345.87 x 956.07 um, paths in and out
                    at SS, TT and FF
Abstract, tile      693 pins, 145.8 x 218.7 um, paths in and out at SS, TT and FF
Netlist, top        57,721 instances without fillers and taps, 756 ports as in the LEF
Netlist, tile       35,120 instances, 693 ports as in the LEF
SPEF, top           0 of 58,857 drivers unannotated at each corner, 29 input ports that drive nothing
SPEF, tile          0 of 36,124 drivers unannotated at each corner
SDC, top            func, shift, capture, mbist read with no warning, clocks ``clk``, ``reg_clk``, ``tck``
SDC, tile           func, shift, capture, mbist read with no warning, clock ``clk``
GDS, top            one top cell ``npu_top``, 345.870 x 956.070 um as in the LEF, 8 ``npu_tile``, 218 cells
GDS, tile           one top cell ``npu_tile``, 145.800 x 218.700 um, 16 ``fakeram7_256x32`` and 4
                    ``fakeram_256x128``, no empty cell but the SRAMs
==================  ======================================================================================

The abstract check places the block as a macro in a die 20 um larger on each side, places its pins on
the die edge, and times one stream port each way against the specification's budgets with an ideal
clock at the wrapper. Its slacks show only that the arcs are read at every corner::

  path SS s_axis_tdata[0] to u_block/s_axis_tdata[0] slack 634.1 ps
  path SS u_block/m_axis_tdata[0] to m_axis_tdata[0] slack 545.9 ps
  path FF in_data[0] to u_block/in_data[0] slack 678.9 ps

The 29 unannotated drivers of the top are input ports with no load, ``reg_addr[1:0]`` and
``reg_wdata[31:5]``. The register map uses word addresses and has no writable bit above bit 4, so these
ports drive nothing, and the check counts them apart from the drivers that must be annotated::

  spef SS: 0 of 58857 drivers unannotated, 0 partly, 29 unused input ports

The netlist check accepts only one warning from linking, the missing Liberty of filler and tap cells.

Broken views
------------

``make check-views-fails`` copies the package, breaks one view in each copy and requires its check to
fail with the expected message. Every case failed as required (6 minutes):

=========================================  =================================================================
Broken view                                Check output
=========================================  =================================================================
Top LEF without ``s_axis_tdata[5]``        ``s_axis_tdata[5] of the SS Liberty view is missing from the LEF``
Top GDS with the tile's shapes cleared     ``npu_tile has no shapes of its own``
Top GDS with the tile cell removed         ``cell npu_tile is missing``
Tile TT SPEF with every second net         ``TT SPEF leaves 18337 drivers unannotated and 0 partly``
dropped
Tile netlist with a flop of an unknown     ``[ERROR ORD-2013] ... LEF master SDFHx9_ASAP7_75t_L not found.``
cell
Tile func SDC with a name that matches     ``[WARNING STA-0363] pin 'no_such_register/D' not found.``
nothing
Manifest of a missing file                 ``write_manifest: .../npu_tile_XX.spef is missing``
=========================================  =================================================================

The 67d4670 build
-----------------

``make -k handoff-package check-views`` then ran on ``build/`` with the top built at 67d4670 and the
tile of the fbb99d4 build (the tile's final views held with ``-o``). It wrote the top's LEF and
Liberty, the TT SPEF of both levels and each mode's SDC, packaged 26 views with the manifest, and all
14 read-backs passed::

  PASS abstract npu_top: 756 pins in the LEF and in each Liberty view, 345.87 x 956.07 um, ...
  PASS netlist npu_top: 59293 instances, ports as in the LEF, every driver annotated in SPEF SS, TT, FF
  PASS gds build/handoff/npu_top/npu_top.gds: top cell npu_top, 345.870 x 956.070 um ..., 8 npu_tile

The 7a001f1 build
-----------------

``make handoff-package`` and ``make -k check-views`` ran again on ``build/`` with the top built at
7a001f1 (``runs/npu_top_signoff_7a001f1.rst``) and the signed-off tile of 8a342a5. They wrote the
top's LEF and Liberty from the new final database, the TT SPEF and each mode's SDC, packaged 26 views
with the manifest, and all 14 read-backs passed::

  PASS abstract npu_top: 756 pins in the LEF and in each Liberty view, 345.87 x 956.07 um, paths S ...
  PASS netlist npu_top: 61977 instances, ports as in the LEF, every driver annotated in SPEF SS, T ...
  PASS gds build/handoff/npu_top/npu_top.gds: top cell npu_top, 345.870 x 956.070 um at (0.000, 0.000), 238 cells, 8 npu_tile, ...

Not checked
-----------

- The package of the 7a001f1 build carries a top that is not signed off (``runs/npu_top_signoff_7a001f1.rst``).
- The read-back shows that each view is complete and consumable. It does not judge its content: the
  GDS is not run through DRC or LVS here, the Liberty arcs are not compared with flat timing, and the
  LEF is compared with the Liberty and the netlist by pin name and direction, and with the GDS by its
  size only.
- The abstract LEF of the top leaves a 1.08 um strip along its east edge out of the obstruction. The
  GDS has no shape there but its boundary, and we did not change the abstract.
- The DEF is not in the package, and no Yosys read of the netlists was made, since OpenROAD links
  them against the kit and the tile views.
- The SRAMs remain the kit's fakeram macros, with typical-only timing and no layout.
