source $::env(FLOW_LIB)/common.tcl
source $::env(BACKEND)

read_db $build_dir/8_eco.repaired.odb
set sdc_files $::env(SDC)

# WIRES
# The router routes every net again from the guides. With the route stage's wires kept on the nets
# that the repair left alone, the top's second route made 28,905 markers in its first iteration and
# stopped in its third on DRT-1231, a pin without an access point on a scan net that nothing had
# touched (runs/npu_top_eco_trunk.rst). Every signal wire is destroyed first; the guides stay.
set destroyed 0
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "$destroyed signal wires destroyed ahead of the route, $unguided nets with pins and no guide"

# DETAILED ROUTE
# The router keeps none of the wires in the database: with the wires of 20 nets of the routed tile
# destroyed, its first iteration routed the whole tile again in 20 minutes and made 398 markers. So this
# is a second full route, on the repaired placement and the repair session's guides, and the stage
# costs as much as the route stage.
set_thread_count $route_threads
set drc_report $build_dir/8_eco.drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set start [clock seconds]
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 9
set route_seconds [expr {[clock seconds] - $start}]
write_db $build_dir/8_eco.unfilled.odb

# FILL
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
file copy -force $build_dir/8_eco.repair.rpt $report
set handle [open $report a]
puts $handle "detailed_route_s $route_seconds"
puts $handle "drc_violations $violations"
close $handle
report_area $report

write_stage 8_eco $sdc_files
