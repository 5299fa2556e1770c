Top: global-route estimate against extraction
=============================================

The routed top of the fbb99d4 build missed setup by 94.5 ps at SS, on a path whose slack at global
route had been -19.1 ps. The path runs from row 1's ``above_ready`` register to row 2's output
register (``gen_row[1].u_merge.above_data[91]_reg``), through 230 um of wire between the rows and a
128-way enable. Two of its nets carry most of the difference:

=====================================  ================  ================
Net driver, path of the -94.5 ps miss  Global route      Extracted
=====================================  ================  ================
``place16699/Y`` (BUFx3)               27.6 fF, 35.6 ps  42.2 fF, 87.1 ps
``_48309_/Y`` (AO221x1)                25.0 fF, 36.1 ps  35.3 fF, 80.6 ps
=====================================  ================  ================

(wire capacitance and wire delay to the far pin, at SS)

Method
------

``scripts/net_correlation.tcl`` ran twice. Both sessions took the nets driven on the 300 worst setup paths of the func constraints. One read
the global-route database (``6_grt.odb``) with the flow's estimate, the other the final database with
its SS SPEF, and each wrote every net's wire capacitance and its wire delay from the driver to the
latest load (``report_net`` and pin arrivals). 1,294 nets with more than 0.5 fF were in both.

=========================  =====  ===========================  ============================
Net wire capacitance       Nets   Capacitance, extracted/est.  Wire delay, extracted/est.
=========================  =====  ===========================  ============================
0.5 to 5 fF                1,000  0.86                         0.90
5 to 15 fF                 203    0.94                         1.03
over 15 fF                 91     1.02                         1.21
=========================  =====  ===========================  ============================

(ratios of sums). The fifteen worst nets, all 20 to 40 fF, had 1.5 to 2.0 times their estimated wire
delay with 1.1 to 1.3 times the capacitance, so the estimate's resistance is short on long nets.
Which part of it (layers, detours or vias) was not examined net by net.

Fix
---

- Global route and the ECO stage scale the platform's layer and via resistance by 1.25 at the top
  (``wire_resistance_scale`` in ``flow/npu_top/backend.tcl``, ``read_wire_rc`` in
  ``flow/lib/common.tcl``), the sum ratio of the long nets rounded up. Placement and the clock tree
  keep the platform's values, since the clock trunk runs at three times the minimum width and is
  already estimated slow.
- Global route repairs slew and load 20% short of the Liberty limits at the top.
- The outliers, twice their estimate, are left to the post-route ECO stage (``flow/lib/eco.tcl``),
  which repairs on the extracted parasitics.

Not done: the tile was not measured this way, and keeps a scale of 1.0.
