set design_top npu_tile
set macro_names {fakeram7_256x32 fakeram_256x128}

# SYNTHESIS
# LVT first, so flops, ties and clock buffers are LVT.
set flavours {L R SL}
set max_slvt_share 0.35

# DFFHQx4 has no scan twin, and clock gates come only from the RTL wrapper.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFLQN* SDF* ICG* DHL* DLL*}
set abc_script speed

# FLOORPLAN
# 145.8 x 218.7 um outline (1:1.5), which puts the placed cells and macros
# (16,061 um2) at 52% of the core. Rows are 0.27 um, sites 0.054 um.
set die_area {0 0 145.8 218.7}
set core_area {1.08 1.08 144.72 217.62}
set tap_distance 25
set macro_halo 1.0

# PLACEMENT
set place_density 0.50
set place_pad 1

# One timing-driven reweighting in place of the default two halves the
# global placement time at the same slack.
set timing_overflow {30}

# SI ties until the chains are stitched, one for each square of this side
set tie_square 10.0
