Top clock tree at the fast corner
=================================

The top's tree of ``clk`` now ends within 55 ps at both corners and lets the clock-tree stage repair
hold at FF with its own margin of 10 ps. All figures are placement estimates with clock wires on M5,
taken on the tile views in use for the top, and arrivals are without the SDC's derates.

Cause
-----

We split each register's arrival into cell and wire delay at both corners. A cell at FF takes 56% of
its SS delay, and a wire takes the same at both. Every path carries about 150 ps of trunk wire, and
the trunk matched the tile pins at both corners. Below the row buffers the branches added from
almost no wire to about 100 ps of it, and delay buffers (BUFx4) had balanced them at SS, so the
wire-heavy branches ended late at FF. Two nets made most of it:

- The tree builder's single tree for the free registers of row 0 and the south band ended in a
  200 um wire to its far clusters in the west (``u_registers``), 144 ps at SS and 151 ps at FF.
- The gate tap of each row drove every small clock gate of that row directly, so the gates of
  ``u_registers`` in the far west were fed over a wire across half the band.

Hold was a second matter. We counted every scan link (flop to the SI pin of the next) by the point
where the two clock paths part. Links under one leaf buffer had 13 ps or more at FF. Links whose
paths parted at a row's taps missed by 2 to 8 ps at the median, and links between rows by 13 to
29 ps, because the 5% derates then cover about 180 ps of unshared clock path on each side. That,
more than the overall spread, set the number of hold buffers.

Fix
---

- Every clock load more than 60 um from its driver below the row buffers gets its own chain of
  BUFx16f repeaters, one per 60 um, starting beside the driver. Each branch is then made of buffer
  stages that scale alike between corners. A chain that started 60 um out left the row tap driving
  wires in all directions, 56 ps of wire on its own.
- The top's registers of each row, gated and free together, are split into regions of at most
  60 um, each with a hub buffer at its centre. Below a hub the free registers get a register tap
  and a tree of the tree builder. Every clock gate with registers in the region gets a copy there,
  with the same enables, so 68 gates of ``clk`` became 412 (62 hubs, 53 register taps).
- Leaves under a hub are delayed to its latest leaf, and the balancing delay sits above the hub,
  where every register of the region shares it.
- The script prints the arrivals at each corner, read from each pin's tags, since the arrival
  property of a pin is the latest over both corners.

Figures
-------

Arrival in ps, minimum to maximum (mean), from the stage log::

  SS tile clock pins: 378.1 to 378.4 ps, mean 378.2
  FF tile clock pins: 278.6 to 278.9 ps, mean 278.8
  SS top registers on clk: 643.8 to 694.8 ps, mean 666.1
  FF top registers on clk: 432.7 to 485.1 ps, mean 449.7

=============================  ==============================  ==============================
Sinks                          Previous tree                   This revision
=============================  ==============================  ==============================
Tile clock pins, SS            378.7 to 385.0 (380.1)          378.1 to 378.4 (378.2)
Tile clock pins, FF            279.0 to 283.8 (280.0)          278.6 to 278.9 (278.8)
Top registers on clk, SS       638.3 to 729.4 (674.2)          643.8 to 694.8 (666.1)
Top registers on clk, FF       426.4 to 551.3 (459.9)          432.7 to 485.1 (449.7)
Registers on reg_clk, SS       171.8 to 175.5 (174.2)          171.8 to 175.5 (174.2)
Registers on reg_clk, FF       100.4 to 104.9 (103.0)          100.4 to 104.9 (103.0)
=============================  ==============================  ==============================

The SS target is the latest tile pin plus the tile's mean insertion, 378.4 + 291.6 = 670.0 ps. The
tile's own insertion at FF is estimated at 147 to 204 ps, from the ratio of the clock-tree-path arcs
in its fast and slow views (0.60 on both the minimum and the maximum). The FF target is then about
454 ps, and the top's registers have a mean of 449.7 ps there.

Scan links by the point where their clock paths part, SI hold slack at FF after the tree, with the
SDC's derates, before repair:

=============================  ==========  ==========  ==========  ==============
Tree                           Links       Under 10    Negative    Spread SS, FF
=============================  ==========  ==========  ==========  ==============
Previous tree                  10,575      6,891       5,573       91, 125
Repeaters, regional taps       10,575      6,815       5,764       60, 52
Hubs, regions of 150 um        10,575      5,515       692         83, 64
Hubs, regions of 100 um        10,575      4,325       563         60, 58
Hubs, regions of 60 um         10,575      3,360       709         51, 52
Hubs, regions of 40 um         10,575      2,786       949         96, 80
=============================  ==========  ==========  ==========  ==============

Smaller regions keep more links under one hub with fewer buffers below it, but more links then
cross between regions, where they part at the row tap. At 40 um the spread also grew, and the gate
copies reached 607, so we kept 60 um. Driving the free registers' tree straight from the hub,
without a register tap, left 4,178 links under 10 ps at 100 um and was dropped.

Stage run (``flow/lib/cts.tcl``, four threads, hold margin 10 ps), regions of 60 um::

  [INFO RSZ-0046] Found 8217 endpoints with hold violations.
      final |       0 |   10901 |            0 |    +0.3% |  10.002 |   0.000 | ...
  [INFO RSZ-0032] Inserted 10901 hold buffers.

=============================  ==============  ==============  ==============  ==============
Stage                          Previous tree   Regional taps   Regions 100 um  Regions 60 um
=============================  ==============  ==============  ==============  ==============
Hold margin (ps)               -1000           10              10              10
Hold repair ends with          not run         RSZ-0064        met             met
Hold buffers in the database   0               14,573          11,665          10,901
Hold WNS at FF (ps)            -137.6          -73.5           +5.0            +2.8
Setup WNS at SS (ps)           +8.5            -5.4            +9.9            +7.8
Cells                          46,878          62,040          58,824          58,656
=============================  ==============  ==============  ==============  ==============

The previous tree was run without hold repair, after a run at the stage's margin had stopped at
RSZ-0060 with 14,174 buffers. The second column is the tree with repeaters and regional register
taps but without hubs. Buffers are counted in the database as cells named ``hold*``, since the
tool's RSZ-0032 line gave fewer in two of the runs (229 against 14,573, and 3,922 against 11,665).
The last stage took 16 minutes (tree 174 s, repair 271 s) and peaked at 5.5 GB.

Open
----

- 10,901 hold buffers is still well above what we aimed for. By source, 4,079 are on paths from
  the top's own registers, 4,218 on paths from tile outputs and 2,604 on input ports and their
  buffers. By end, 3,868 are in front of SI pins. The tile and port paths part from the top's
  registers at the row buffer or the clk pin, so the derates cover the whole of both branches. The tile paths land on top registers that are centred on the tile's
  mean at SS. Clocking the registers that capture from the tiles earlier was not tried.
- Root to flop through a tile is 378.4 + 339.9 = 718 ps against the limit of 595 ps, as before.
- The copies of the clock gates have not been through sign-off's equivalence or shift simulation.
- Nothing here is routed or extracted, and sign-off was not run on this database.
