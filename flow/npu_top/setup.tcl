set design_top npu_top

# TILE VIEWS
# The tile is a hard macro built from its own database. Its LEF is read with the macro LEFs and its
# Liberty with each corner's cell libraries, since the view differs by corner.
set macro_names {npu_tile}
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/npu_tile/abstract"}]

if {[info commands kit_cell_libs] eq ""} {
  rename cell_libs kit_cell_libs
  rename macro_lefs kit_macro_lefs
}

proc cell_libs {corner flavours} {
  global tile_views
  set role [dict get {SS slow TT typical FF fast} $corner]
  return [concat [kit_cell_libs $corner $flavours] [list $tile_views/npu_tile_$role.lib]]
}

proc macro_lefs {names} {
  global tile_views
  return [lmap name $names {expr {$name eq "npu_tile" ? "$tile_views/npu_tile.lef" : [kit_macro_lefs $name]}}]
}

proc macro_libs {names} {
  return {}
}

# SYNTHESIS
# Flops and flavours as in the tile: LVT first, so flops, ties and clock buffers are LVT.
set flavours {L R SL}
set max_slvt_share 0.35
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFLQN* SDF* ICG* DHL* DLL*}
set abc_script speed

# Register arrays are mapped to flops ahead of synth, with no port merged into a wider one. synth's
# own memory pass merges the requantizer's partial_1 (four tokens of two 28-bit halves) into two
# words of 112 bits, so its registers lose the names that sign-off's comparison with the RTL pairs.
if {[info commands synth] ne "" && [info commands yosys_synth] eq ""} {
  rename synth yosys_synth
  proc synth {args} {
    memory -nowiden
    yosys_synth {*}$args
  }
}

# FLOORPLAN
# Tiles in two columns of four either side of the spine, row 0 at the south band. Every size is a
# multiple of the 0.054 um site and the 0.27 um row, so the tiles sit on the row grid. The core keeps
# its outer rails a little inside the die.
set tile_width 145.8
set tile_height 218.7
set tile_rows 4
set edge_margin 6.048
set north_margin 6.21
set spine_width 40.014
set channel_width 10.26
set south_band 42.12
set tile_halo 1.08
set tap_distance 25

set core_margin 1.08

set core_width [expr {2 * $edge_margin + 2 * $tile_width + $spine_width}]
set core_height [expr {$south_band + $tile_rows * $tile_height + ($tile_rows - 1) * $channel_width + $north_margin}]
set die_area [lmap value [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] {
  expr {round(1000 * $value) / 1000.0}
}]
set core_area [lmap value [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]] {
  expr {round(1000 * $value) / 1000.0}
}]

# PINS
# Vertical layers on the south and north edges, horizontal ones on the west edge, one pin every
# second track.
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set pin_spacing_tracks 2
set clock_pin_layer M6

# POWER
# Width and pitch of each net's straps. M8 and M9 carry power only, so they take the kit's maximum
# width of 2.0 um at the 1.0 um spacing that a long wide strap needs. M8 and M9 have no resistance in
# the kit's RC table, so the drop analysis sets these.
set m7_strap {0.544 10.8}
set m8_strap {2.0 6.0}
set m9_strap {2.0 6.0}

# Over the tiles the M7 straps are narrower and twice as dense, so every tile M6 pin meets a strap of
# its net every 5.4 um while M7 keeps more signal tracks than the 0.544 um straps left. The offset
# centres the pattern on the tile and keeps every strap inside the 1.08 um inset of the tile's pins,
# so that no V6 array is cut short at a pin end.
set m7_tile_strap {0.16 5.4}
set m7_tile_offset 1.35
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M6
set max_clock_layer M7
set tile_max_routing_layer M6
set top_supply_layer M9

# PLACEMENT
set place_density 0.45
set place_pad 1
set tie_fanout 16

# Two timing-driven reweightings, the last one late. With a single one at 30% overflow the drain
# merge stages spread along the spine and their select fan-out missed by 247 ps at SS.
set timing_overflow {64 20}

# SI ties until the chains are stitched, one for each square of this side
set tie_square 10.0
