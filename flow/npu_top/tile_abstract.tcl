source flow/lib/platform.tcl
source flow/npu_tile/setup.tcl
source flow/lib/abstract.tcl

set role $::env(ABSTRACT_CORNER)
set corner [dict get {slow SS typical TT fast FF} $role]
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

# DATABASE AND LIBRARIES
# One corner per session. With several corners loaded, the fast view gets the slow clock-to-output.
read_db $::env(TILE_DB)
foreach lib [cell_libs $corner $flavours] {
  read_liberty $lib
}
foreach lib [macro_libs $macro_names] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# The views are written without driving cells and case analysis. write_timing_model counts a driver on
# the clock port into every arc, which hides hold at the top, and the top needs the scan and MBIST arcs
# in every mode.
set ::clock_tree_built $::env(TILE_CLOCK_BUILT)
rename set_driving_cell tile_set_driving_cell
rename set_case_analysis tile_set_case_analysis
proc set_driving_cell {args} {}
proc set_case_analysis {args} {}
read_sdc $::env(TILE_SDC)
rename set_driving_cell {}
rename set_case_analysis {}
rename tile_set_driving_cell set_driving_cell
rename tile_set_case_analysis set_case_analysis

# VIEWS
set lib_file $out_dir/${design_top}_$role.lib
write_timing_model -library_name ${design_top}_$role -cell_name $design_top $lib_file

# Before the tile's clock tree is built, its clock gates drive whole register groups unbuffered, so the
# clock-tree-path arcs of clk read 0.13 to 3 ns. With ideal clocks the top subtracts them from every
# arc of the tile, which made tile outputs arrive 3 ns early. They are dropped from such views.
if {!$::clock_tree_built} {
  set handle [open $lib_file]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set group {}
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [string trim $line] ne "timing() \{"} {
      lappend kept $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {![string match *clock_tree_path* [join $group]]} {
        lappend kept {*}$group
      }
      set group {}
    }
  }
  set handle [open $lib_file w]
  puts -nonewline $handle [join $kept \n]
  close $handle
}

# The LEF does not depend on the corner, so only the slow session writes it.
if {$role eq "slow"} {
  write_block_abstract $out_dir/$design_top.lef
}

report_checks -path_delay max -format end -group_path_count 5
