proc fail {message} {
  set where [expr {[info exists ::env(MODE)] && [info exists ::env(CORNER)] ? "$::env(MODE) $::env(CORNER): " : ""}]
  puts "FAIL flat_timing: $where$message"
  exit 1
}

# One mode at one corner (SS or FF), set by scripts/flat_timing.sh
foreach name {MODE CORNER TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF STITCHED_SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF STITCHED_SPEF} {
  if {![file isfile $::env($name)]} {
    fail "$::env($name) is missing"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc constraints/npu_top/$mode.sdc
if {![file isfile $sdc]} {
  fail "no constraints for mode $mode ($sdc)"
}

# LIBRARIES
set ::env(FLOW_LIB) flow/lib
source flow/lib/platform.tcl
source flow/npu_tile/setup.tcl
foreach file [concat [cell_libs $corner $flavours] [macro_libs $macro_names]] {
  read_liberty $file
}

# NETLISTS AND PARASITICS
# The tile's netlist is linked under each of the eight instances, each with
# its own copy of the tile's SPEF.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design npu_top
set tiles [get_cells -filter "ref_name == npu_tile"]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] npu_tile instances in $::env(TOP_NETLIST), expected 8"
}

# Each SPEF ends at the tile pins, so a net that crosses a tile's edge is read again last from both
# halves joined (scripts/spef_stitch.py). Most of the tile clock net's wire lies inside the tile.
read_spef -reduce $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -reduce -path [get_full_name $tile] $::env(TILE_SPEF)
}
read_spef -reduce $::env(STITCHED_SPEF)

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver without parasitics is timed as an ideal wire, so one with loads
# fails the run. Partly annotated drivers are counted only.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {![llength $net]} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

report_parasitic_annotation -report_unannotated > $::env(REPORT).annotation
set handle [open $::env(REPORT).annotation]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $annotation -> \
        unannotated names partial]} {
  fail "cannot read the parasitic annotation report $::env(REPORT).annotation"
}
set missing 0
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $names] {
  if {[has_loads $name]} {
    incr missing
  }
}

# SLACK
set handle [open $::env(REPORT) w]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $handle [format "setup_slack_ps %.1f\nhold_slack_ps %.1f\nunannotated %d" $setup $hold $missing]
close $handle

# STREAM PORTS
# The two checks that the fabric's endpoints at 595 ps move: setup from the stream inputs and hold to
# the stream outputs
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast s_axis_tready}]
# Each search frees the paths of the one before, so the slack is read at once.
set stream_setup [find_timing_paths -from $stream_inputs -path_delay max]
if {![llength $stream_setup]} {
  fail "no timed path from the stream inputs"
}
set stream_setup_ps [get_property [lindex $stream_setup 0] slack]
set stream_hold [find_timing_paths -to $stream_outputs -path_delay min]
if {![llength $stream_hold]} {
  fail "no timed path to the stream outputs"
}
set stream_hold_ps [get_property [lindex $stream_hold 0] slack]
set handle [open $::env(REPORT) a]
puts $handle [format "stream_input_setup_ps %.1f\nstream_output_hold_ps %.1f" $stream_setup_ps $stream_hold_ps]
close $handle
report_checks -from $stream_inputs -path_delay max >> $::env(REPORT)
report_checks -to $stream_outputs -path_delay min >> $::env(REPORT)

report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay max >> $::env(REPORT)
report_checks -path_delay min >> $::env(REPORT)
puts [format "%s %s: setup %.1f ps, hold %.1f ps, stream input setup %.1f ps, stream output hold %.1f ps, %d loaded nets without parasitics (%d drivers unannotated, %d partly)" \
  $mode $corner $setup $hold $stream_setup_ps $stream_hold_ps $missing $unannotated $partial]
