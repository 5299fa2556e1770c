source constraints/npu_tile/func.sdc

# The flow times functional and shift paths together, so scan_en is left
# free here and hold repair also covers the scan paths.
unset_case_analysis [get_ports scan_en]

# scan_en only changes between shift and capture, with the clock held or at
# the 10 ns shift period, and every sign-off mode holds it constant. Its
# setup at the core period is not a real path.
set_false_path -setup -from [get_ports scan_en]
