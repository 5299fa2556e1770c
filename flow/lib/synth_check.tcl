source $::env(FLOW_LIB)/common.tcl

# Netlist timing at SS with no wires, before any layout work
read_lefs
read_libs {SS}
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints $::env(SDC)
require_constrained $build_dir/1_synth.checks

set report $build_dir/1_synth.rpt
file delete $report
set slvt_share [report_cell_mix $report]
report_block_timing $report {ss}

if {$slvt_share > $max_slvt_share} {
  error [format "SLVT is %.1f%% of the cells, above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}
