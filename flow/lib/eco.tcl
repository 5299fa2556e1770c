source $::env(FLOW_LIB)/common.tcl
source $::env(BACKEND)

read_stage_db 7_route
set sdc_files $::env(SDC)
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use [concat {*}[lmap pattern $dont_use {get_lib_cells */$pattern}]]
set block [ord::get_db_block]

# PARASITICS
# Extracted in a session of their own (extract.tcl), read into each timing corner.
read_spef -corner ss $build_dir/7_route.spef
read_spef -corner ff $build_dir/7_route.spef
report_block_timing $build_dir/8_eco.before.rpt {ss ff}

# NETLIST BEFORE THE ECO
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  dict set places [$inst getName] [$inst getLocation]
}

proc net_pins {net} {
  lsort [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
}

set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# CLOCK LEAVES
# The tree builder left a few leaf buffers with registers all over the block, and their far
# registers see clock slew of up to 108 ps at TT. Those sinks are cut into groups of at most
# 60 um half-perimeter, and each group but the nearest gets a copy of the leaf buffer beside it,
# driven from the leaf's own input net, so the stage count to every register stays the same.
proc split_groups {sinks limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $limit} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

proc centre {sinks} {
  set count [llength $sinks]
  set x [expr {round(double([::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]]) / $count)}]
  set y [expr {round(double([::tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]]) / $count)}]
  return [list $x $y]
}

proc split_leaf {driver limit} {
  set block [ord::get_db_block]
  set net [[$driver findITerm Y] getNet]
  set input [[$driver findITerm A] getNet]
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [$term getAvgXY] found x y
    lappend sinks [list $term $x $y]
  }
  set groups [split_groups $sinks $limit]
  if {[llength $groups] < 2} {
    return 0
  }

  lassign [$driver getLocation] driver_x driver_y
  set ranked [lsort -real -index 0 [lmap group $groups {
    lassign [centre $group] x y
    list [expr {hypot($x - $driver_x, $y - $driver_y)}] $group
  }]]
  set copies 0
  foreach entry [lrange $ranked 1 end] {
    set group [lindex $entry 1]
    incr copies
    set name [$driver getName]_split$copies
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    lassign [centre $group] x y
    $copy setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block [$net getName]_split$copies]
    $copy_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $copy_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $copy_net
    foreach sink $group {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $copy_net
    }
  }
  return $copies
}

set leaf_copies 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set sinks {}
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [$term getAvgXY] found x y
    lappend sinks [list $term $x $y]
  }
  if {[llength [split_groups $sinks 100000]] > 1} {
    incr leaf_copies [split_leaf $inst 60000]
  }
}
puts "ECO: $leaf_copies leaf buffer copies"

# SRAM CLOCK BUFFERS
# A buffer beside a macro's side edge sits where the M5 strap nearest the macro is cut by the
# halo, so its rails run about 4 um to a whole strap and its drop was the block's worst. Each one
# moves a strap pitch away from the macro, along its row.
set strap_pitch 5400
set moved_buffers 0
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst [$block getInsts] {
  if {![string match clkbuf_sram_* [$inst getName]]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set edge [$macro getBBox]
    if {[$box yMax] <= [$edge yMin] - 1000 || [$box yMin] >= [$edge yMax] + 1000} continue
    set shift 0
    if {[$box xMin] >= [$edge xMax] && [$box xMin] - [$edge xMax] <= 3000} {
      set shift $strap_pitch
    } elseif {[$box xMax] <= [$edge xMin] && [$edge xMin] - [$box xMax] <= 3000} {
      set shift [expr {-$strap_pitch}]
    }
    if {$shift != 0} {
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $shift}] $y
      incr moved_buffers
      break
    }
  }
}
puts "ECO: $moved_buffers SRAM clock buffers moved"

# REPAIR
repair_design
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
# Only new and moved cells may move, so every other cell is locked around detailed placement.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $places $name] ne [$inst getLocation]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS ROUTED AGAIN
# A net whose pins changed, or whose cells moved or were resized, loses its wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]
      && [dict get $places $name] eq [$inst getLocation]} continue
  dict set changed $name 1
}
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [net_pins $net]
  set moved 0
  foreach term [$net getITerms] {
    if {[dict exists $changed [[$term getInst] getName]]} {
      set moved 1
      break
    }
  }
  if {$moved || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name $net
  }
}
# Nets that the route left in a marker are taken afresh as well.
set handle [open $build_dir/7_route.drc.rpt]
set marker_nets 0
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} continue
    dict set touched $name $net
    incr marker_nets
  }
}
close $handle

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added [llength [lmap inst [$block getInsts] {expr {[dict exists $masters [$inst getName]] ? [continue] : 1}}]]
puts "ECO: $added new cells, [dict size $changed] new, moved or resized, $marker_nets nets in router markers, [dict size $touched] nets routed again"
global_route -end_incremental

# DETAILED ROUTE AND FILL
set_thread_count $route_threads
set drc_report $build_dir/8_eco.drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set start [clock seconds]
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 9
set route_seconds [expr {[clock seconds] - $start}]
write_db $build_dir/8_eco.unfilled.odb

set fillers {}
foreach cell $filler_cells {
  foreach flavour $flavours {
    lappend fillers [regsub {_[A-Z]+$} $cell _$flavour]
  }
}
filler_placement [lsort -unique $fillers]
check_placement -verbose
global_connect
require_power_grid

# REPORTS
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
set report $build_dir/8_eco.rpt
set handle [open $report w]
puts $handle "eco_cells $added"
puts $handle "eco_leaf_copies $leaf_copies"
puts $handle "eco_moved_sram_buffers $moved_buffers"
puts $handle "eco_marker_nets $marker_nets"
puts $handle "eco_nets [dict size $touched]"
puts $handle "detailed_route_s $route_seconds"
puts $handle "drc_violations $violations"
close $handle
report_area $report

write_stage 8_eco $sdc_files
