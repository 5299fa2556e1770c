source $::env(FLOW_LIB)/common.tcl
source $::env(BACKEND)

# The first pass starts from the route stage and drops every wire (ECO_WIRES drop). The second starts
# from the first pass's route, keeps the wires, and changes only what its own extraction still shows
# over a limit.
set from $::env(ECO_FROM)
set keep_wires [expr {$::env(ECO_WIRES) eq "keep"}]
set out $::env(ECO_OUT)
read_stage_db $from
set sdc_files $::env(SDC)
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
read_wire_rc $wire_resistance_scale
set_dont_use [concat {*}[lmap pattern $dont_use {get_lib_cells */$pattern}]]
set block [ord::get_db_block]

# PARASITICS
# Extracted in a session of their own (extract.tcl), read into each timing corner.
proc read_extracted {} {
  global build_dir from
  read_spef -corner ss $build_dir/$from.spef
  read_spef -corner ff $build_dir/$from.spef
}
read_extracted
file delete $build_dir/$out.before.rpt
report_block_timing $build_dir/$out.before.rpt {ss ff}

# MISSES ON THE WIRES
# The second pass ends here when the extraction shows no slew or load over its limit, no negative
# slack and the route left no marker, and writes no database. Fanout is left out:
# sta::max_fanout_violation_count crashes this OpenROAD (signal 11 in CheckFanouts), and the block
# sets no fanout limit. The signal nets in the route's markers are routed again.
set slew_pins [sta::max_slew_violation_count]
set load_pins [sta::max_capacitance_violation_count]
set worst_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set marker_nets {}
set markers 0
if {[file exists $build_dir/$from.drc.rpt]} {
  set handle [open $build_dir/$from.drc.rpt]
  set drc_text [read $handle]
  close $handle
  set markers [regexp -all -line {^violation type:} $drc_text]
  foreach {match name} [regexp -all -inline {net:(\S+)} $drc_text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set marker_nets $name 1
    }
  }
}
set misses [format "eco_misses %s slew %d load %d setup %.1f hold %.1f markers %d" \
  $from $slew_pins $load_pins $worst_setup $worst_hold $markers]
puts $misses
file delete $build_dir/$out.odb
if {$keep_wires && $slew_pins + $load_pins + $markers == 0 && $worst_setup >= 0 && $worst_hold >= 0} {
  set handle [open $build_dir/$out.rpt w]
  puts $handle $misses
  close $handle
  exit
}

# NETLIST BEFORE THE ECO
proc net_pin_names {net} {
  set names [lmap term [$net getITerms] {string cat [[$term getInst] getName] / [[$term getMTerm] getName]}]
  foreach term [$net getBTerms] {
    lappend names [$term getName]
  }
  return [lsort $names]
}

set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
  dict set places [$inst getName] [$inst getLocation]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [net_pin_names $net]
}

# GLOBAL ROUTE
# The first pass routes the block again in full (eco_route.tcl), so it drops every signal wire. Both
# passes make the global route afresh, which gives the resizer a route for every net that it changes.
# The router is
# resistance-aware: it reads the extracted slacks and moves the critical nets up to the low-resistance
# layers. The stock layer assignment fills M2 to M5 first and leaves M6 and M7 at about 1 and 10% of
# their capacity, so the top's longest links (880 um from a scan_in port) came out on M2 and M3.
# The global router skips every net that has a wire, so the second pass detaches the wires for the
# repair and puts them back on the nets that it leaves alone.
remove_fillers
set detached {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {$keep_wires} {
    set wire [$net getWire]
    $wire detach
    dict set detached [$net getName] $wire
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -resistance_aware -verbose

# The resistance-aware route leaves its own estimates on every net, so the extracted parasitics are
# read again. The estimator's source is then set to detailed routing, which makes no new estimate:
# the resizer keeps the extracted parasitics of every net that it leaves alone and estimates a net
# that it changes from the net's global route. With no source set, a changed net gets no wire at all
# (EST-0027), and an estimate ahead of the SPEF stops the repair (EST-0104, inconsistent parasitics
# state).
read_extracted
est::estimate_parasitics_cmd detailed_routing ""
global_route -start_incremental

# CLOCK
# A block may adjust its clock tree on the extracted parasitics ahead of the repair (eco_clock in the
# script named by ECO_HOOK), which then repairs on the adjusted tree. It returns lines for the report.
set clock_lines {}
if {!$keep_wires && [info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
  set clock_lines [eco_clock]
}

# REPAIR
# On the extracted parasitics, so the long nets whose routes came out slower than their estimate are
# seen as they are. The second pass repairs only what its extraction shows over a limit, with no
# margin, so that it changes few nets around the kept wires: with the top's 45% slew margin every
# routed net above 55% of its limit would be buffered again.
if {$keep_wires} {
  set slew_margin 0
  set cap_margin 0
  set setup_margin 0
  set hold_margin 0
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {!$keep_wires || $worst_setup < 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
if {!$keep_wires || $worst_hold < 0} {
  repair_timing -hold -hold_margin $hold_margin
}
file delete $build_dir/$out.repaired.rpt
report_block_timing $build_dir/$out.repaired.rpt {ss ff}

# LEGALIZATION
# Only new, moved and resized cells may move, so every other cell is locked around detailed
# placement. A resized cell left locked in place overlapped its neighbours: the top's first ECO ended
# with 55 overlaps in its fill's placement check, each a register beside an inverter that the repair
# had sized up.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $places $name] ne [$inst getLocation]} continue
  if {[dict get $masters $name] ne [$inst getMaster]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# GUIDES
set added [llength [lmap inst [$block getInsts] {expr {[dict exists $masters [$inst getName]] ? [continue] : 1}}]]
set changed [llength [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]
        && [dict get $places $name] eq [$inst getLocation] ? [continue] : 1}
}]]
puts "ECO: $added new cells, $changed new, moved or resized"
global_route -end_incremental

# The second pass puts the routed wire back on every net whose pins and cells are as they were. A net
# with a new, moved or resized cell, or other pins, is left without a wire and routed again.
set rerouted 0
if {$keep_wires} {
  set touched $marker_nets
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [$inst getMaster]
        && [dict get $places $name] eq [$inst getLocation]} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        dict set touched [[$term getNet] getName] 1
      }
    }
  }
  dict for {name wire} $detached {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $touched $name] || [dict get $net_pins $name] ne [net_pin_names $net]} {
      odb::dbWire_destroy $wire
      incr rerouted
    } else {
      $wire attach $net
    }
  }
  puts "ECO: wires of $rerouted nets dropped for the route, [expr {[dict size $detached] - $rerouted}] kept"
}

# The route runs in a session of its own (eco_route.tcl), without Liberty, parasitics or the timing
# graph, which would otherwise sit beside the router's memory.
set report $build_dir/$out.rpt
set handle [open $report w]
puts $handle $misses
puts $handle "eco_cells $added"
puts $handle "eco_changed $changed"
puts $handle "eco_rerouted $rerouted"
foreach line $clock_lines {
  puts $handle $line
}
close $handle
write_db $build_dir/$out.odb.tmp
file rename -force $build_dir/$out.odb.tmp $build_dir/$out.odb
