# CLOCKS
create_clock -name clk -period 1066.7 [get_ports clk]
create_clock -name reg_clk -period 4000.0 [get_ports reg_clk]
create_clock -name tck -period 20000.0 [get_ports tck]
set_clock_uncertainty -setup 32.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# TEST PINS
# An MBIST run is functional operation started from the TAP, with both test pins low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/npu_top/npu_top.sdc

# CORE AND REGISTER-PORT CROSSINGS
# The register-port handshake and its reset synchronizers are the only paths between clk and
# reg_clk. They are bounded to under one core period and have no hold check.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# SCAN LINKS BETWEEN TILES
# A tile's scan_in pins reach only the scan inputs of its first flops, which scan_en deselects in this
# mode, so the links from the top's lockup latches carry no data here. Only setup is left out, since
# the back end repairs hold on these links for shift. Tile 0's scan_in[0] is left out: its link comes
# from the lockup latch after chain 0's reg_clk flops and keeps the crossing's maximum delay above.
# (A form with -from [get_clocks clk] matched no path in sign-off.)
set_false_path -setup -through [get_pins {u_tile0/scan_in[1] u_tile0/scan_in[2] u_tile0/scan_in[3] u_tile0/scan_in[4] u_tile0/scan_in[5] u_tile0/scan_in[6] u_tile0/scan_in[7] \
  u_tile1/scan_in[*] u_tile2/scan_in[*] u_tile3/scan_in[*] u_tile4/scan_in[*] u_tile5/scan_in[*] u_tile6/scan_in[*] \
  u_tile7/scan_in[*]}]
