source constraints/npu_top/func.sdc

# The back end times the scan paths together with the functional ones, so
# scan_en is released here and hold repair reaches the chains too. The port
# has no input delay, since every sign-off mode holds it constant.
unset_case_analysis [get_ports scan_en]
