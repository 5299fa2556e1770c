proc fail {message} {
  set where [expr {[info exists ::env(MODE)] && [info exists ::env(CORNER)] ? "$::env(MODE) $::env(CORNER): " : ""}]
  puts "FAIL flat_timing: $where$message"
  exit 1
}

# One mode at one corner (SS or FF), set by scripts/flat_timing.sh
foreach name {MODE CORNER TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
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

read_spef -reduce $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -reduce -path [get_full_name $tile] $::env(TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SLACK
# Unannotated nets would be timed as ideal wires, so they are counted.
set handle [open $::env(REPORT) w]
report_parasitic_annotation > $::env(REPORT).annotation
set annotation [read [open $::env(REPORT).annotation]]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]} {
  fail "cannot read the parasitic annotation report $::env(REPORT).annotation"
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $handle [format "setup_slack_ps %.1f\nhold_slack_ps %.1f\nunannotated %s" $setup $hold $missing]
close $handle
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORT)
report_checks -path_delay max >> $::env(REPORT)
report_checks -path_delay min >> $::env(REPORT)
puts [format "%s %s: setup %.1f ps, hold %.1f ps, %s unannotated" $mode $corner $setup $hold $missing]
