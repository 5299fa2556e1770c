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
# Clock nets take M6 and M7 only, since M4 and M5 have 1.6 times M6's resistance and the trunk's
# longest wires run 230 um.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M6

# Capacity left to global routing on each layer
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# DETAILED ROUTING
set route_threads 8
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ELECTRICAL REPAIR
# Slew and load limits are kept short of the Liberty limits at global route, because long nets come
# out of extraction slower than their estimate.
set slew_margin 45
set cap_margin 20

# PARASITIC ESTIMATES
# The global-route estimate's resistance is scaled by 1.25, because on nets over 15 fF the extracted
# wire delay is 1.21 times the estimate in sum.
set wire_resistance_scale 1.25

# MIRRORING
# The clock stage leaves every cell in its row's orientation. The global-route stage's legalization
# turns mirrored cells back after the global route, and the incremental route of their nets can push
# the clock trunk down from M7 to M5.
if {[info commands stock_optimize_mirroring] eq ""} {
  rename optimize_mirroring stock_optimize_mirroring
}
proc optimize_mirroring {args} {
  puts "optimize_mirroring left out in the top's back end"
}

# REPAIR ON GLOBAL ROUTES
# Buffer removal is left out while the parasitics come from global routes, because its moves stop
# the setup repair on GRT-0228 (an edge usage that wraps below zero in the incremental route).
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
# The stream budgets count from the registers' mean clock arrival when the constraints are read, so
# they are read again once a global-route estimate or a SPEF gives the tree its wire delay.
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

# HOLD REPAIR
# The hold repair ends on a pass that inserts nothing, while a new call on the same database goes on,
# so it is called again for as long as each call improves the worst hold slack.
set hold_repair_calls 5

proc repair_timing {args} {
  if {[info exists ::route_parasitics] && $::route_parasitics} {
    lappend args -skip_buffer_removal
  }
  if {"-hold" ni $args} {
    stock_repair_timing {*}$args
    return
  }
  set margin [lindex $args [expr {[lsearch -exact $args -hold_margin] + 1}]]
  for {set call 1} {$call <= $::hold_repair_calls} {incr call} {
    set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    stock_repair_timing {*}$args -verbose
    set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "hold repair call %d: worst hold slack %.1f to %.1f ps" $call $before $after]
    if {$after >= $margin || $after < $before + 0.1} {
      break
    }
  }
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
