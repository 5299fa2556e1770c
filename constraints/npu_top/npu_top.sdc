# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM instances appear here only in a flat netlist. Their views are typical-only, so they are
# derated by 10% each way.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers. In shift and capture every port gets
# at least a fifth of its clock period, which is the tester's share.
source /opt/signoff/sdc.tcl
set core_period [get_property [get_clocks clk] period]
set register_period [get_property [get_clocks reg_clk] period]
set tap_period [get_property [get_clocks tck] period]
set tester_share 0.2

# FABRIC ENDPOINTS
# The fabric's stream registers are clocked at the insertion limit, 595 ps from the clk root at SS,
# not at this block's mean, so stream inputs launch and stream outputs are captured that much later.
# The difference is added to every stream input maximum and taken from every stream output minimum.
# Other corners scale the 595 ps by the corner ratio of the block's own tree. In a session with
# several corners the largest difference is used, which is the stricter one for both checks.
set fabric_insertion 595.0
set fabric_ratio {ss 1.0 tt 0.80 ff 0.68}
set fabric_offset 0.0
set scenes [sta::scenes]
foreach scene $scenes {
  set mean [mean_clock_arrival clk [expr {[llength $scenes] > 1 ? $scene : ""}]]
  if {$mean == 0.0} {
    continue
  }
  set corner [string tolower $scene]
  # one-corner sessions name their scene default
  if {![dict exists $fabric_ratio $corner]} {
    set libraries [lmap cell [get_lib_cells */BUFx4_ASAP7_75t_R] {get_full_name $cell}]
    if {[llength $libraries] != 1 || ![regexp {_(SS|TT|FF)_} $libraries -> corner]} {
      error "fabric offset: no corner for scene $scene in $libraries"
    }
    set corner [string tolower $corner]
  }
  set fabric_at [expr {[dict get $fabric_ratio $corner] * $fabric_insertion}]
  set fabric_offset [expr {max($fabric_offset, $fabric_at - $mean)}]
}
set stream_input_max [expr {max(480.0, $tester_share * $core_period) + $fabric_offset}]
set stream_output_max [expr {max(430.0, $tester_share * $core_period)}]
set stream_output_min [expr {-$fabric_offset}]

# STREAM INPUT
set core [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast}]
set_input_delay {*}$core -max $stream_input_max $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max $stream_output_max [get_ports s_axis_tready]
set_output_delay {*}$core -min $stream_output_min [get_ports s_axis_tready]

# STREAM OUTPUT
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core -max $stream_output_max $stream_outputs
set_output_delay {*}$core -min $stream_output_min $stream_outputs
set_input_delay {*}$core -max $stream_input_max [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]

# SCAN
set scan_budget [expr {$tester_share * $core_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# REGISTER PORT
set register [at_mean_arrival reg_clk]
set register_budget [expr {max(1600.0, $tester_share * $register_period)}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max $register_budget $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max $register_budget $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# TAP
set tap [at_mean_arrival tck]
set tap_budget [expr {max(8000.0, $tester_share * $tap_period)}]
set_input_delay {*}$tap -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# RESETS
# The three resets are asynchronous at the pins and enter through reset synchronizers or the TAP's
# asynchronous-reset flops, so each pin is bounded to under one core period and has no hold check.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n trst_n}]

# TAP CROSSINGS
# Every path between tck and the core clocks passes a two-flop synchronizer, or carries MBIST
# results that are static while the synchronized done flag qualifies them. Each such path is bounded
# to under one core period and has no hold check.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {clk reg_clk}]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks {clk reg_clk}] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk reg_clk}]
set_false_path -hold -from [get_clocks {clk reg_clk}] -to [get_clocks tck]
