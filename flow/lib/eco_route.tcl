source $::env(FLOW_LIB)/common.tcl
source $::env(BACKEND)

set in $::env(ECO_IN)
set stage $::env(ECO_STAGE)
read_db $build_dir/$in.odb
set sdc_files $::env(SDC)

# WIRES
# After the first pass the router routes every net again from the guides. With the route stage's
# wires kept on the nets that a repair of over a thousand cells left alone, the top's second route
# made 28,905 markers in its first iteration and stopped in its third on DRT-1231, a pin without an
# access point on a scan net that nothing had touched (runs/npu_top_eco_trunk.rst). So the first pass
# destroys every signal wire, and the guides stay. The second pass changes a few nets and keeps the
# wires of the others (ECO_WIRES keep).
set destroyed 0
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL" && $::env(ECO_WIRES) ne "keep"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "$destroyed signal wires destroyed ahead of the route, $unguided nets with pins and no guide"

# DETAILED ROUTE
# With every wire destroyed this is a second full route, on the repaired placement and the repair
# session's guides, and it costs as much as the route stage. With the wires kept, the router routes
# the nets without wires and mends the markers around them.
set_thread_count $route_threads
set drc_report $build_dir/$stage.drc.rpt
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set start [clock seconds]
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 9
set route_seconds [expr {[clock seconds] - $start}]
write_db $build_dir/$stage.unfilled.odb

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
set report $build_dir/$stage.rpt
file copy -force $build_dir/$in.rpt $report
set handle [open $report a]
puts $handle "detailed_route_s $route_seconds"
puts $handle "drc_violations $violations"
close $handle
report_area $report

write_stage $stage $sdc_files
