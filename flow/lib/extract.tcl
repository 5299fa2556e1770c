source $::env(FLOW_LIB)/common.tcl

set stage $::env(EXTRACT_STAGE)
read_stage_db $stage

# PARASITICS
# A session of its own, since extraction drops the router's patches from the
# database it runs on, and the ECO must start from the routed wires as they are.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef.tmp
file rename -force $build_dir/$stage.spef.tmp $build_dir/$stage.spef
