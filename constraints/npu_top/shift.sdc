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

# REGISTER PORT D PINS IN SHIFT
# The register port's command registers (clk, loaded from reg_clk's request registers on the
# synchronized toggle) and the first stages of its two toggle synchronizers are scan flops on the
# chains. In shift, scan_en at 1 selects SI in every scan flop, so the value that such a D pin takes is
# never stored, and the only paths that carry data between reg_clk and clk are the chains' own links
# through their lockup latches (timed above). The kit's scan flop keeps one hold check on D with no
# condition on SE besides its two conditioned ones, so STA still times these D pins against the other
# clock's tree in shift (up to -504 ps at SS on the routed top, runs/npu_top_signoff_rebuild.rst).
# Their hold is left out here, in shift only, and their setup stays timed. Func, capture and mbist
# bound every crossing between the two clocks by its maximum delay and time no hold on it.
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins {u_registers.command_write_reg/D \
  u_registers.command_word[*]_reg/D u_registers.command_data[*]_reg/D u_registers.u_request_sync.meta_reg/D}]
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_reg_slave.u_ack_sync.meta_reg/D}]
