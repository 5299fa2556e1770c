source constraints/npu_top/func.sdc

# The back end times the scan paths together with the functional ones, so
# scan_en is released here and hold repair reaches the chains too. The port
# has no input delay, since every sign-off mode holds it constant.
unset_case_analysis [get_ports scan_en]

# scan_in is read only in shift, where shift mode times it against the 10 ns
# period. At the core period its wire to the far segments in the spine (up to
# 800 um) is not a real path, so only its setup is left out here.
set_false_path -setup -from [get_ports {scan_in[*]}]
