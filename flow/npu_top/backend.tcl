# CLOCK TREE
# The top's registers are balanced to the tile's registers, so the tree needs the routed tile's own
# insertion from its clk pin (one line "tile_insertion_ps MIN MAX", at SS).
set tile_insertion_file build/npu_tile/final/npu_tile.clock
set clock_wire_layer M6

# TIMING REPAIR
set setup_margin 10

set hold_margin 10

# ROUTING LAYERS
# M1 carries the rails and cell pins only, M8 and M9 the supply mesh. Over the tiles only M7 is free.
# Clock nets take M6 and M7 only. From M4 up, the router laid the trunk on M4 and M5, whose
# resistance is 1.6 times M6's, and the 230 um wire from the spine centre to each side buffer took
# 79 ps (runs/npu_top_clock.rst).
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M6

# Capacity left to global routing on each layer
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# DETAILED ROUTING
set route_threads 8
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ELECTRICAL REPAIR
# Slew and load limits are kept short of the Liberty limits at global route, since long nets come
# out of extraction slower than their estimate (runs/npu_top_correlation.rst). At a 20% slew margin,
# 237 pins ended over 0.32 ns extracted, most at the end of 160 to 200 um nets on M5 driven by a
# BUFx3, which the repair at global route had left alone (runs/npu_top_signoff_00ae88e.rst).
set slew_margin 45
set cap_margin 20

# PARASITIC ESTIMATES
# Global-route estimates against the extracted routed top (runs/npu_top_correlation.rst): wire
# capacitance agreed within 5% in sum, but on nets over 15 fF the extracted wire delay was 1.21 times
# the estimate in sum and up to twice it on single nets, so the
# global-route estimate's resistance is scaled by 1.25.
set wire_resistance_scale 1.25

# MIRRORING
# The clock stage leaves every cell in its row's orientation. detailed_placement in the global-route
# stage turned the cells that optimize_mirroring had mirrored back, 24,475 of 81,269 with 1,098 clock
# buffers, after the global route, so their nets were routed again incrementally around the repair's
# new nets. The clock net from the spine's centre to the northern trunk went from M7 to 118 um of M5,
# and the northern tile pins ended 38 ps after the southern ones (runs/npu_top_trunk_route.rst).
if {[info commands stock_optimize_mirroring] eq ""} {
  rename optimize_mirroring stock_optimize_mirroring
}
proc optimize_mirroring {args} {
  puts "optimize_mirroring left out in the top's back end"
}

# REPAIR ON GLOBAL ROUTES
# The setup repair on global-route parasitics stopped in its first pass on GRT-0228, an edge usage
# that had wrapped below zero in the router's incremental update of the nets a move changes
# (runs/npu_top_build_5a96e62.rst). Without its buffer-removal moves the same repair ran through, so
# they are left out whenever the parasitics come from the global routes. The clock nets' non-default
# rules are not the cause: with the rules taken off every net for the whole global-route stage, the
# repair with buffer removal stopped on GRT-0228 again (runs/npu_top_build_19a634a.rst).
if {[info commands stock_repair_timing] eq ""} {
  rename estimate_parasitics stock_estimate_parasitics
  rename repair_timing stock_repair_timing
}
proc estimate_parasitics {args} {
  set ::route_parasitics [expr {"-global_routing" in $args}]
  stock_estimate_parasitics {*}$args
  if {$::route_parasitics && ![info exists ::constraints_on_routes]} {
    set ::constraints_on_routes 1
    constraints_on_parasitics
  }
}

# CONSTRAINTS ON PARASITICS
# The stream budgets are offset by the distance from the registers' mean clock arrival to the fabric's
# endpoints, taken when the constraints are read. The global-route and ECO stages read them before
# any parasitics, when the tree has no wire delay: at b4d94fa the global-route stage read a mean of
# 317 ps at SS and offset the stream budgets by 278 ps, where the same database gives 108 ps on its
# global routes, and its repair chased those budgets (runs/npu_top_build_b4d94fa.rst). The
# constraints are read again once the first global-route estimate or a SPEF is in.
proc constraints_on_parasitics {} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built || ![info exists ::sdc_files]} {
    return
  }
  read_constraints $::sdc_files
  set_propagated_clock [all_clocks]
  puts "constraints read again on parasitics, stream offset [format %.1f $::fabric_offset] ps"
}

if {[info commands stock_read_spef] eq ""} {
  rename read_spef stock_read_spef
}
proc read_spef {args} {
  stock_read_spef {*}$args
  constraints_on_parasitics
}

proc repair_timing {args} {
  if {[info exists ::route_parasitics] && $::route_parasitics} {
    lappend args -skip_buffer_removal
  }
  stock_repair_timing {*}$args
}

# DETAILED ROUTE ITERATIONS
# The top's route ends after iteration 7, its eighth, since the router counts from 0. In the build of 5a96e62 the markers stood at 24
# from the fifth iteration on, and in the first stubborn-tiles iteration the router grew from 32 to
# 49 GB and was killed for memory (runs/npu_top_build_5a96e62.rst). The markers left are the ECO
# stage's work.
set route_iterations 7
if {[info commands stock_detailed_route] eq ""} {
  rename detailed_route stock_detailed_route
}
proc detailed_route {args} {
  set index [lsearch -exact $args -droute_end_iter]
  if {$index >= 0} {
    lset args [expr {$index + 1}] $::route_iterations
  }
  stock_detailed_route {*}$args
}
