source $::env(FLOW_LIB)/common.tcl
source $::env(BACKEND)

read_stage_db 7_route
set sdc_files $::env(SDC)
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
read_wire_rc $wire_resistance_scale
set_dont_use [concat {*}[lmap pattern $dont_use {get_lib_cells */$pattern}]]
set block [ord::get_db_block]

# PARASITICS
# Extracted in a session of their own (extract.tcl), read into each timing corner. On a routed block
# the resizer keeps these for every net it leaves alone and estimates a net it changes from the
# global route. An estimate before the SPEF is read stops the repair (EST-0104, inconsistent
# parasitics state).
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

# CLOCK
# A block may adjust its clock tree on the extracted parasitics ahead of the repair (eco_clock in the
# script named by ECO_HOOK), which then repairs on the adjusted tree. It runs inside the incremental
# global route, so that the nets of a buffer it moves are routed again. It returns lines for the
# report.
set clock_lines {}
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
  set clock_lines [eco_clock]
}

# REPAIR
# On the extracted parasitics, so the long nets whose routes came out slower than their estimate are
# seen as they are. Only the nets that the repair changes are estimated again.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
report_block_timing $build_dir/8_eco.repaired.rpt {ss ff}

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

# The route runs in a session of its own (eco_route.tcl), without Liberty, parasitics or the timing
# graph, which would otherwise sit beside the router's memory.
set report $build_dir/8_eco.repair.rpt
set handle [open $report w]
puts $handle "eco_cells $added"
puts $handle "eco_changed [dict size $changed]"
puts $handle "eco_marker_nets $marker_nets"
puts $handle "eco_nets [dict size $touched]"
foreach line $clock_lines {
  puts $handle $line
}
close $handle
write_db $build_dir/8_eco.repaired.odb.tmp
file rename -force $build_dir/8_eco.repaired.odb.tmp $build_dir/8_eco.repaired.odb
