source $::env(FLOW_LIB)/common.tcl

read_stage_db $::env(FINAL_FROM)
set sdc_files $::env(SDC)
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]

set final_dir $build_dir/final
file mkdir $final_dir

# VIEWS
# Written before extraction, which drops the router's patches.
write_verilog $final_dir/$design_top.v
write_def $final_dir/$design_top.def
write_sdc -no_timestamp $final_dir/$design_top.sdc
write_db $final_dir/$design_top.odb.tmp
file rename -force $final_dir/$design_top.odb.tmp $final_dir/$design_top.odb

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/SS.spef
file copy -force $final_dir/SS.spef $final_dir/FF.spef

# The extractor's corner is not one of the timing corners, so the reports read
# the SPEF into each of them.
read_spef -corner ss $final_dir/SS.spef
read_spef -corner ff $final_dir/FF.spef

# REPORTS
set report $final_dir/$design_top.rpt
file delete $report
report_area $report
report_cell_mix $report
report_block_timing $report {ss ff}
report_clock_skew -setup >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# KLayout technology with every LEF by absolute path, since a .lyt finds its
# LEFs from the DEF's folder and a missed LEF drops the vias with a warning only.
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lefs [concat [list $tech_lef] [cell_lefs $flavours] [macro_lefs $macro_names]]
set entries [join [lmap file $lefs {string cat "<lef-files>" [file normalize $file] "</lef-files>"}] "\n   "]
if {![regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology]} {
  error "no lef-files entry in the platform's KLayout technology"
}
set handle [open $final_dir/$design_top.lyt w]
puts -nonewline $handle $technology
close $handle
