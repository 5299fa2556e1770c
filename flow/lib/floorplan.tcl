source $::env(FLOW_LIB)/common.tcl
source $::env(FLOW_LIB)/scan.tcl

read_lefs
read_libs {SS FF}
read_verilog $build_dir/1_synth.v
link_design $design_top

# SCAN FLOPS
set tie_cell TIELOx1_ASAP7_75t_[lindex $flavours 0]
swap_scan_flops scan_en $tie_cell

# One tie beside each constant input that synthesis left on a shared tie
repair_tie_fanout $tie_cell/L
repair_tie_fanout TIEHIx1_ASAP7_75t_[lindex $flavours 0]/H

# CONSTRAINTS
set sdc_files [list $build_dir/1_synth.sdc]
read_constraints $sdc_files
require_constrained $build_dir/2_floorplan.checks

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# Macros, pins, blockages, taps and grid are the block's own
source $::env(FLOORPLAN)

# CHECKS
set macro_count [require_legal_macros]
require_power_grid floorplan

set report $build_dir/2_floorplan.rpt
file delete $report
set handle [open $report w]
puts $handle "macros $macro_count"
close $handle
report_cell_mix $report

write_stage 2_floorplan $sdc_files
