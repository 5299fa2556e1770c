source $::env(FLOW_LIB)/platform.tcl
source $::env(SETUP)
source $::env(FLOW_LIB)/abstract.tcl

set role $::env(VIEW_CORNER)
set corner [dict get {slow SS typical TT fast FF} $role]
set final_dir build/$design_top/final
set view_dir build/$design_top/views
file mkdir $view_dir

# DATABASE AND LIBRARIES
# One corner per session. With several corners loaded, the fast view gets the slow clock-to-output.
read_db $final_dir/$design_top.odb
foreach lib [concat [cell_libs $corner $flavours] [macro_libs $macro_names]] {
  read_liberty $lib
}
read_spef $final_dir/SS.spef

# CONSTRAINTS
# Without driving cells and case analysis, as for the tile's views: a driver on the clock port would
# count into every arc, and the integrator needs the test arcs too.
set ::clock_tree_built 1
rename set_driving_cell block_set_driving_cell
rename set_case_analysis block_set_case_analysis
proc set_driving_cell {args} {}
proc set_case_analysis {args} {}
read_sdc constraints/$design_top/func.sdc
rename set_driving_cell {}
rename set_case_analysis {}
rename block_set_driving_cell set_driving_cell
rename block_set_case_analysis set_case_analysis
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name ${design_top}_$role -cell_name $design_top $view_dir/${design_top}_$role.lib
if {$role eq "slow"} {
  write_block_abstract $view_dir/$design_top.lef
}
