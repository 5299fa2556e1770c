Tile placement on the first tile RTL
====================================

The first tile RTL (8 lanes) was taken through ``make npu_tile-place`` at ``NUM_THREADS=4``:
synthesis, the netlist check at SS, the floorplan with the scan swap, and timing-driven placement.
Timing is at placement, with ideal clocks, placement parasitics, the 5% derates (10% on the
SRAMs), 32 ps setup and 8 ps hold uncertainty, and scan flops in. The SRAM timing comes from the
typical-only fakeram views, so every figure that crosses a macro is an estimate.

Results
-------

=====================================  =============================================
Figure                                 Value
=====================================  =============================================
Synthesis cells                        27,290 (6,425 flops, 58 clock gates)
Netlist WNS at SS, no wires            +367.0 ps
Placed cells                           28,305, of which 181 are tie cells
Flavour shares (LVT, RVT, SLVT)        35.9%, 52.6%, 11.5%
Cell and macro area                    16,061 um2 (11,236 um2 of macros)
Utilization                            57% of the core, 55.3% of the die
WNS, TNS at SS (func)                  +46.7 ps, 0 ps
Hold WNS, TNS at FF (func)             -1.1 ps, -4.0 ps
Run time                               synthesis 150 s, floorplan 50 s, placement
                                       454 s (global placement 339 s)
=====================================  =============================================

The utilization is above the 52% that the outline was drawn for, because the cells take 4,825
um2 against the 3,750 um2 estimate. The outline stays at 139.32 x 208.44 um, since it is
inside the floorplan check's window and the tile's neighbours in the top are placed to it.

Outline for 52%
---------------

The run above filled 57% of the 139.32 x 208.44 um core. The specification puts the tile at 52%, so
the outline was redrawn at 145.8 x 218.7 um (still 1:1.5, on the site and row grid) and the tile was
placed again at ``NUM_THREADS=4``. The macro and pin placement scripts take their positions from the
core, so nothing else changed.

=============================  ==================  ==================
Figure                         139.32 x 208.44 um  145.8 x 218.7 um
=============================  ==================  ==================
Utilization of the core        57%                 52%
Placed cells                   28,305              28,272
WNS, TNS at SS (func)          +46.7 ps, 0         +49.3 ps, 0
Hold WNS at FF, before repair  -1.1 ps             -1.3 ps
Global placement time          339 s               406 s
=============================  ==================  ==================

The worst setup paths are now the MBIST mode register into the weight-buffer write data, and a lane's
entry counter into its bank-request register, both about +50 ps. The excerpt in
``npu_tile_place.rpt`` and the picture are from this run.

Worst paths
-----------

Setup at SS. The loop from a lane's request through the bank arbiters to another lane's grant,
FIFO pop and entry counter is the longest, at 23 cells::

  g_lane[1].u_lane.request_eol_reg  ->  g_lane[7].u_lane.entry_number[9]_reg   46.66
  g_lane[1].u_lane.request_eol_reg  ->  g_lane[7].u_lane.words[1]_reg          47.49
  g_lane[1].u_lane.request_eol_reg  ->  g_lane[7].u_lane.entry_number[8]_reg   49.07
  g_lane[3].u_lane.result_owed_reg  ->  g_lane[7].u_lane.slot_valid[1]_reg     62.43
  g_lane[6].u_lane.entry_number[0]_reg -> g_lane[6].u_lane.request_bank[10]_reg 77.45

Hold at FF. The fill data registers sit close to bank 0, and the SRAM wants 50 ps of hold at
its write-data pins::

  fill_data[30]_reg  ->  g_bank[0].u_bank.u_sram.u_macro/wd_in[30]   -1.08
  fill_data[28]_reg  ->  g_bank[0].u_bank.u_sram.u_macro/wd_in[28]   -0.91

Decisions
---------

- An earlier version of the floorplan had partial blockages of 40% over the SRAM pin channels,
  and detailed placement failed (``[ERROR DPL-0036] Detailed placement failed`` after 870 s, on
  1,750 cells), because the legalizer treats a partial blockage as a hard one. The channels are
  11 um wide, so we dropped the blockages and keep only the 1 um row halo around every macro.
- One tie per SI pin (``repair_tie_fanout``) gave 4,117 tie cells, 12% of the cells and 1.2 points
  of utilization. The SI pins now share a dont_touch tie net through global placement, and then
  get one tie for each 10 um square (173 ties).
- Timing-driven global placement runs ``repair_design`` at each reweighting, and that was most of
  the run time. We compared the default against one reweighting at 30% overflow, and against
  resizer changes that are not kept.

=============================================  ==========  ========  =========  =========
Global placement                               Time (s)    Cells     WNS (ps)   TNS (ps)
=============================================  ==========  ========  =========  =========
Default, two reweightings, tie per SI pin      501         34,525    +66.5      0
Resizer changes not kept                       672         36,300    -110.0     -417.8
One reweighting at 30%, tie per SI pin         296         34,533    +69.8      0
One reweighting at 30%, ties per 10 um square  339         28,305    +46.7      0
=============================================  ==========  ========  =========  =========

The second and third rows ran side by side at two threads each, so their times are rough.

Checks
------

Each stage check was run once on a bad input, in a scratch folder, and stopped the stage:

- a set_input_delay on ``in_dta*``: ``[WARNING STA-0366] port 'in_dta*' not found``, raised to
  an error by the flow;
- the output delays left out: ``Warning: There are 135 unconstrained endpoints``;
- bank 3 in MX: ``illegal macros: g_bank\[3\].u_bank.u_sram.u_macro is MX``;
- the macro grid limited to the weight buffers: ``[ERROR PSM-0069] Check connectivity failed on
  VDD``, after ``Unconnected instance g_bank\[15\].u_bank.u_sram.u_macro/VDD``.

``signoff run --early`` on the placed database passed lock, placement (taps), exceptions,
constrained and sdc in all four modes, with a configuration that adds the files, the four modes,
the two SRAMs and the port budgets.

Not checked
-----------

Routing congestion (no global route yet), the clock tree and hold after it, IR drop of the grid,
and shift-mode timing behind clock gates, which OpenSTA does not propagate through an ICG whose
SE is held at 1.
