# CLOCKS
create_clock -name clk -period 10000.0 [get_ports clk]
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]
create_clock -name tck -period 20000.0 [get_ports tck]
set_clock_uncertainty -setup 32.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# TEST PINS
# Shift holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/npu_top/npu_top.sdc

# CORE AND REGISTER-PORT CROSSINGS
# The tester drives clk and reg_clk from one 100 MHz clock in shift, so the chains' crossings between
# them, which end on scan inputs through lockup latches, are timed like any other path. The
# functional crossings end on D pins, which carry no shifted data: every scan flop takes its scan
# input while scan_en is high, and the handshake synchronizers are off the chains. Their hold is
# left out here, as in the functional modes.
set_false_path -hold -from [get_clocks reg_clk] -through [get_pins -hierarchical {*/D}] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -through [get_pins -hierarchical {*/D}] -to [get_clocks reg_clk]
