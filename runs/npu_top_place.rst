Top placement with tile views
=============================

The top was taken through ``make npu_top-place`` at ``NUM_THREADS=4``, with the eight tiles as hard
macros from views of the placed tile (abstract LEF and one Liberty view per corner, made from
``build/npu_tile/3_place.odb``). Clocks are ideal and the tile views come from an unrouted tile, so
every figure that crosses the tile boundary is an estimate.

Runs
----

==========================================================  ========  ===========  =========
Run                                                         WNS SS    TNS SS       Hold FF
==========================================================  ========  ===========  =========
Stand-in tile, first top RTL                                -48.9     -378         -9.7
Tile 139 x 208 um, tile clock-tree arcs kept, one reweight  -247.0    -32,316      -70.6
Same tile, those arcs dropped, reweights at 64% and 20%     +22.2     0            -9.7
Tile 145.8 x 218.7 um                                       +19.4     0            -9.7
==========================================================  ========  ===========  =========

Figures in ps, func mode. The views of a tile without a clock tree gave its unbuffered clock gates
0.13 to 3 ns of clock-tree-path delay, which the top, with ideal clocks, took off every tile arc. The
views now leave those arcs out. The single timing reweighting that suits the tile spread the drain
merge stages along the spine at the top, so the top keeps two. The third row changed both at once, so
their effects are not separated.

Result
------

=====================================  =============================================
Figure                                 Value
=====================================  =============================================
Outline                                345.87 x 956.07 um
Cells after synthesis, placement       41,741 (10,576 flops), 45,425
WNS, TNS at SS (func)                  +19.4 ps, 0
Hold WNS, TNS at FF, before repair     -9.7 ps, -2,104.7 ps, all at input ports
Run time                               synthesis 3 min, views 2 min, floorplan 1.5 min,
                                       placement 1,297 s (global placement 553 s)
=====================================  =============================================

The worst setup path runs from the row-0 drain merge output into the first requantization product
stage (+19.4 ps), about 240 ps of it in operand fan-out buffers. Next are the row-1 merge select
fan-out (+46.3 ps) and the bounded ``clk`` to ``tck`` crossing of the OR of the 160 fail flags
(+46.8 ps against 1.0 ns). The placer put most of the south band's logic at the spine's south end:
the band is 9% full and the spine 16%.

``signoff run --early`` on the placed top passed lock, placement, sdc, constrained and exceptions in
all four modes, and ``scripts/check_floorplan.py`` passed its 14 targets on the placed tile and top. On
a deliberately broken top (a tile turned, a tile moved, a stream pin moved north, a blockage removed)
it failed on each.

Not done
--------

Port buffers (the placement stage inserts none at the top, so sign-off's electrical check will fail),
the clock tree, hold repair, routing and IR drop.
