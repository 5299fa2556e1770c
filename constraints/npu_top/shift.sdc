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

# The tester drives clk and reg_clk from one 100 MHz clock in shift, so the chains' crossings between
# them, through lockup latches, are timed like any other path and get no exception here.
