Runs
====

One row per run that decided something, at either level. Setup figures are at SS and hold at FF,
in ps, from the stage's own report (placement or global-route parasitics before routing, extracted after it).

=========================  ===============  ========  ========  ========  ==========  =========  ==========  =========
Run                        Stage reached    WNS       TNS       Hold      Overflow    DRC        Area (um2)  Commit
=========================  ===============  ========  ========  ========  ==========  =========  ==========  =========
Tile, 139 x 208 um         placement        +46.7     0         -1.1      n/a         n/a        16,061      445b0d3
Tile, 145.8 x 218.7 um     placement        +49.3     0         -1.3      n/a         n/a        16,063      20a3ef9
Tile, clock tree           clock tree       +11.5     0         +1.5      n/a         n/a        n/a         5c6e931
Tile, global route         global route     +17.4     0         +2.0      0           n/a        n/a         b71da2c
Top, stand-in tile         placement        -48.9     -378      -9.7      n/a         n/a        n/a         9eed661
Top, 139 x 208 um tile     placement        +22.2     0         -9.7      n/a         n/a        n/a         300ecb7
Top, 145.8 x 218.7 tile    placement        +19.4     0         -9.7      n/a         n/a        262,851     d0e7a1c
Tile, routed               detailed route   +25.0     0         -6.6      0           0          16,826      358e1fd
Tile, ECO hold repair      stopped          n/a       n/a       n/a       n/a         918,168    n/a         358e1fd
Top, tile views with tree  placement        -63.3     -2,554    -8.3      n/a         n/a        262,812     c95bdb8
Top, scan stitched         scan             -70.8     -2,721    +2.3      n/a         n/a        n/a         4e7e380
Top, clock tree            clock tree       +8.5      0         -137.6    n/a         n/a        263,231     4e7e380
Top, global route          global route     -3.8      -7        -179.4    0           n/a        263,255     4e7e380
Top, detailed route        stopped, it. 7   n/a       n/a       n/a       0           24         n/a         4e7e380
Top, detailed route        detailed route   +1.5      0         -130.7    0           18         263,255     8a9ca4f
Tile, ECO reworked         stopped, it. 2   n/a       n/a       n/a       n/a         412        n/a         b284157
Top clock tree at FF       clock tree       +7.8      0         +2.8      n/a         n/a        n/a         3a846c6
Tile, rebuilt              detailed route   n/a       0         -6.6      0           0          16,826      a98a423
Top rebuilt, clock tree    clock tree       -2.7      -3        +3.5      n/a         n/a        n/a         b5a036e
Top rebuilt, global route  global route     -19.1     -36       +3.2      0           n/a        n/a         b5a036e
Top rebuilt, routed        detailed route   n/a       n/a       n/a       0           21         264,248     b5a036e
Top, make build            global route     -19.1     -36       +3.2      0           n/a        n/a         fbb99d4
Top, make build            detailed route   -94.5     -1,359    -17.4     0           21         264,248     fbb99d4
Top, new tree and grid     clock tree       +4.3      0         -4.8      n/a         n/a        264,200     67d4670
Top, new tree and grid     global route     -41.6     -640      +1.9      0           n/a        264,519     67d4670
Top, new tree and grid     detailed route   -53.7     -71       -5.0      0           13         264,519     67d4670
Tile, new flow             global route     +18.8     0         +9.1      0           n/a        16,975      8a342a5
Tile, new flow, signed     detailed route   +23.8     0         +6.7      0           0          16,975      8a342a5
Top, trial M6/M7 clocks    global route     -16.3     -136      +2.1      0           n/a        n/a         00ae88e
Top, signed-off tile       clock tree       -1.0      n/a       +5.8      n/a         n/a        n/a         00ae88e
Top, signed-off tile       global route     -45.5     -541      -2.9      0           n/a        264,703     00ae88e
Top, signed-off tile       detailed route   -38.2     -368      -11.1     0           13         264,703     00ae88e
Top, band and port fixes   clock tree       +8.3      0         +7.9      n/a         n/a        264,254     7a001f1
Top, band and port fixes   global route     -4.8      -7        -0.2      0           n/a        265,067     7a001f1
Top, band and port fixes   detailed route   -20.5     -102      -11.1     0           4          265,067     7a001f1
Tile, empty build folder   detailed route   +23.8     0         +6.7      0           0          16,975      9d273fe
Top, merge select, band    placement        -144.9    -6,512    -7.2      n/a         n/a        262,889     fa081ff
Top, merge select, band    clock tree       +8.0      0         +7.8      n/a         n/a        264,248     5a96e62
Top, merge select, band    stopped, grt     n/a       n/a       n/a       0           n/a        n/a         5a96e62
Top, no buffer removal     global route     -32.8     -485      +2.4      0           n/a        264,975     5a96e62
Top, no buffer removal     stopped, it. 7   n/a       n/a       n/a       0           24         n/a         5a96e62
Top, no buffer removal     global route     -59.8     -1,115    +0.7      0           n/a        n/a         ff7cfee
Top, registered merge      clock tree       +9.5      0         +8.6      n/a         n/a        n/a         3df9b2d
Top, registered merge      global route     -41.2     n/a       -16.8     0           n/a        n/a         3df9b2d
Top, registered merge      detailed route   -100.2    -163      -26.0     0           5          n/a         3df9b2d
Top, no mirroring          clock tree       +7.2      0         +7.7      n/a         n/a        264,254     ea94720
Top, no mirroring          global route     -13.6     -21       +6.2      0           n/a        264,965     ea94720
Top, no mirroring          detailed route   +7.7      0         -11.1     0           7          264,965     ea94720
Top, ECO with trunk swap   ECO route        -74.4     -108      -5.2      n/a         117        265,095     38f7d62
Tile, third machine        global route     +6.8      0         +6.9      0           n/a        17,001      24ac895
Tile, third machine        detailed route   +23.2     0         -2.3      0           0          17,001      24ac895
Top, fabric stream budget  placement        -102.1    -14,515   -7.9      n/a         n/a        262,943     b4d94fa
Top, fabric stream budget  clock tree       +6.3      0         -16.0     n/a         n/a        n/a         b4d94fa
Top, fabric stream budget  global route     -127.2    -7,456    -48.7     0           n/a        265,006     b4d94fa
Top, fabric stream budget  detailed route   -109.7    -7,130    -67.5     0           3          265,006     b4d94fa
Top, offset on parasitics  clock tree       +6.3      0         +7.7      n/a         n/a        264,240     3f56f2c
Top, offset on parasitics  global route     -73.2     -74       +6.4      0           n/a        264,956     3f56f2c
Top, offset on parasitics  detailed route   -94.7     n/a       -3.8      0           3          264,956     3f56f2c
Top, ECO in the chain      ECO repair       +14.1     0         +10.0     0           n/a        265,055     9fe80ab
Top, ECO in the chain      ECO route        +6.7      n/a       +4.5      0           8          265,055     9fe80ab
Tile, fourth machine       detailed route   +23.2     0         -2.3      0           0          17,001      71cf926
Top, 24 nm pin cut-back    placement        +16.1     0         -9.7      n/a         n/a        262,831     6948114
Top, 24 nm pin cut-back    clock tree       +7.2      0         +8.6      n/a         n/a        264,204     6948114
Top, 24 nm pin cut-back    global route     -2.7      -3        +8.3      0           n/a        264,556     6948114
Top, 24 nm pin cut-back    stopped, access  n/a       n/a       n/a       0           n/a        n/a         6948114
Top, 72 nm pin cut-back    global route     -2.7      -3        +8.3      0           n/a        264,556     8316d8c
Top, 72 nm pin cut-back    detailed route   n/a       n/a       n/a       0           21         264,556     8316d8c
Top, 72 nm pin cut-back    ECO repair       +1.8      0         +10.0     0           n/a        n/a         8316d8c
=========================  ===============  ========  ========  ========  ==========  =========  ==========  =========

Hold is before hold repair at placement, and after it at the clock tree and global route. The top's
clock tree run has no hold repair (see ``runs/npu_top_route.rst``). Area is the cells and macros that
the placement report counts (the top's includes its eight tiles). Figures up to global route use
estimated parasitics, and the routed tile's come from its extracted parasitics, all with the flow's own
SDC (``scan_en`` free, no derate). The DRC count is the router's. The first ECO run was stopped at 60% of
its first iteration, and the first top detailed route in its seventh iteration, where the marker counts
stood. The second top route ran to its bounded end on the same global-route database and was extracted
for the row's figures, with hold still unrepaired. The reworked ECO stopped on DRT-1231 in its third
iteration (``runs/npu_tile_route.rst``). The clock-tree row at FF is a trial of the next top tree on a
copy of the scan-stitched top, with hold repair at 10 ps (10,901 buffers, ``runs/npu_top_clock_ff.rst``);
it has not been routed.
The rebuilt rows come from the build on a new machine (``runs/npu_top_rebuild.rst``). The rebuilt
tile's setup figure was not read at the flow stage, and its other figures match the routed tile.
The make-build rows come from ``make npu_top-final`` in a clean build folder
(``runs/npu_top_signoff_rebuild.rst``); the routed row's timing is the final stage's, extracted, with
the flow's SDC and no repair after routing.
The new-tree rows are ``make npu_top-final`` at 67d4670 with the tile of the fbb99d4 build; its global
route estimates wire resistance 1.25 times the platform's (``runs/npu_top_correlation.rst``), so its
figures are not comparable with the rows above, and the routed row is the final stage's, extracted.
The new-flow tile rows are ``make npu_tile-final`` at 8a342a5; the routed row is the final stage's,
extracted, and the tile then passed sign-off (``runs/npu_tile_signoff_8a342a5.rst``). The trial row
is the top's clock and global-route stages with the clock layers of 00ae88e on a copy of the
scan-stitched top of the 67d4670 build (``runs/npu_top_clock.rst``).
The signed-off-tile rows are ``make npu_top-final`` on the tile of 8a342a5 with the flow of 533d5c5
(``runs/npu_top_signoff_00ae88e.rst``), and the band-and-port rows the same at 7a001f1
(``runs/npu_top_signoff_7a001f1.rst``); their routed rows are the final stage's, extracted.
The empty-build-folder tile row is ``make npu_tile-final`` at 9d273fe on a new machine; every stage figure
repeats the 8a342a5 build, and the tile passed sign-off again (``runs/npu_tile_signoff_9d273fe.rst``).
The merge-select rows are ``make npu_top-scan`` at fa081ff and ``make npu_top-final`` at 5a96e62 from
an empty build folder, on the tile of 9d273fe; the setup repair at global route stopped on GRT-0228
after global routing had ended without overflow (``runs/npu_top_build_5a96e62.rst``).
The no-buffer-removal rows are the global-route stage of 5a96e62 with ``-skip_buffer_removal`` on
its repairs, run by hand on a copy of that build's clock-stage database, and its detailed route, which
the kernel killed for memory in iteration 7 with 24 markers left. The last row is
``make npu_top-grt`` at ff7cfee, whose flow has that change (7e4f61a).
The registered-merge rows are ``make npu_top-final`` at 3df9b2d from its synthesis
(``runs/npu_top_build_19a634a.rst``), and the no-mirroring rows the same from its clock stage at
ea94720 (``runs/npu_top_build_ea94720.rst``); their routed rows are the final stage's, extracted.
The ECO row is ``make npu_top-eco`` and ``make npu_top-final`` at 38f7d62 on the no-mirroring route,
with the final stage's extracted figures and the design area of the ECO's report; its two earlier runs
stopped on DRT-1231 and on a placement check (``runs/npu_top_eco_trunk.rst``).
The third-machine tile rows are ``make npu_tile-final`` at 24ac895 from an empty build folder; its
stages match the 8a342a5 build up to the clock tree and part from it at the global route's repair,
and the tile passed sign-off on this build (``runs/npu_tile_signoff_24ac895.rst``).
The fabric-stream-budget rows are ``make npu_top-final`` at b4d94fa from an empty build folder, on the
tile of 24ac895. Its global-route and final stages read the stream offset without parasitics (278 ps
where the extracted tree gives 41 to 57 ps), so their figures are against those budgets
(``runs/npu_top_build_b4d94fa.rst``).
The offset-on-parasitics rows are ``make npu_top-final`` at 3f56f2c from the clock stage, on the
tile of 24ac895, with the constraints read again on parasitics and the hold repair called again while
it improves. The final stage's own report still reads the stream offset without parasitics, so the
routed row gives sign-off's worst setup at SS and hold at FF instead (``runs/npu_top_build_3f56f2c.rst``).
The ECO-in-the-chain rows are ``make npu_top-final`` at 9fe80ab, whose ECO stage ran on the
3f56f2c route. The repair row mixes the SPEF on unchanged nets with global-route estimates on
changed ones, and the route row gives sign-off's worst setup at SS and hold at FF
(``runs/npu_top_build_9fe80ab.rst``).
The fourth-machine tile row is ``make npu_tile-final`` at 71cf926 from an empty build folder, which
gave the 24ac895 build to the last digit. The 24 nm pin cut-back rows are ``make npu_top-final`` at
6948114 from an empty build folder; its route stage stopped in pin access on DRT-0073 at the tiles'
clock pins, and the cut-back became the wide-metal spacing at 8316d8c (``runs/npu_top_build_8316d8c.rst``).
The 72 nm rows are ``make npu_top-final`` at 8316d8c from the floorplan on, which repeated the
6948114 figures to the global route; its 21 markers are all on M3 against the supply grid, none at a
tile edge, and its ECO and final stages had not finished when the row was written.
