proc fail {message} {
  puts "FAIL stream_ports: $message"
  exit 1
}

# One mode at one corner, on the routed top with the tiles by their Liberty views. The SDC is read
# from the working folder, so a checkout of another commit times the same database with its own
# constraints.
foreach name {MODE CORNER DB SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DB SPEF} {
  if {![file isfile $::env($name)]} {
    fail "$::env($name) is missing"
  }
}
set sdc constraints/npu_top/$::env(MODE).sdc
if {![file isfile $sdc]} {
  fail "no constraints for mode $::env(MODE) ($sdc)"
}

# LIBRARIES AND DATABASE
source $::env(FLOW_LIB)/platform.tcl
source $::env(SETUP)
read_db $::env(DB)
foreach file [concat [cell_libs $::env(CORNER) $flavours] [macro_libs $macro_names]] {
  read_liberty $file
}

# PARASITICS, THEN CONSTRAINTS
# The stream offset is taken from the tree's extracted arrivals, so the SPEF comes first.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# STREAM PORTS
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast s_axis_tready}]
# Each search frees the paths of the one before, so the slack is read at once.
set slacks {}
foreach {name ports side} [list input_setup $stream_inputs max output_hold $stream_outputs min \
    input_hold $stream_inputs min output_setup $stream_outputs max] {
  set direction [expr {[string match input* $name] ? "-from" : "-to"}]
  set paths [find_timing_paths $direction $ports -path_delay $side]
  if {![llength $paths]} {
    fail "no timed path for $name"
  }
  dict set slacks $name [get_property [lindex $paths 0] slack]
}
set offset [expr {[info exists ::fabric_offset] ? $::fabric_offset : 0.0}]

set handle [open $::env(REPORT) w]
puts $handle [format "stream_offset_ps %.1f" $offset]
dict for {name slack} $slacks {
  puts $handle [format "%s_ps %.1f" $name $slack]
}
close $handle
report_checks -from $stream_inputs -path_delay max >> $::env(REPORT)
report_checks -to $stream_outputs -path_delay min >> $::env(REPORT)
puts [format "%s %s: stream offset %.1f ps, input setup %.1f ps, output hold %.1f ps" $::env(MODE) $::env(CORNER) \
  $offset [dict get $slacks input_setup] [dict get $slacks output_hold]]
