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
=========================  ===============  ========  ========  ========  ==========  =========  ==========  =========

Hold is before hold repair at placement, and after it at the clock tree and global route. Area is the
cells and macros that the placement report counts (the top's includes its eight tiles). Figures at
placement and global route use estimated parasitics; no run has reached detailed routing yet, so no
extracted figure and no DRC count exist.
