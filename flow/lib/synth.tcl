yosys -import
source $::env(FLOW_LIB)/platform.tcl
source $::env(SETUP)

set out_dir $::env(BUILD_DIR)
set primary [lindex $flavours 0]

# LIBRARIES
# Timing views at SS, as the block is signed off there.
set libs [cell_libs SS $flavours]
foreach lib [concat $libs [macro_libs $macro_names]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list --top $design_top -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions]
foreach name $macro_names {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design_top

# Clock gates are kit cells instantiated in npu_clock_gate, so they survive
# flattening as they are. State machines keep their RTL encoding, since a
# recoded one has no register partner in sign-off's comparison with the RTL.
synth -top $design_top -flatten -noabc -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Cells take the names of the wires they drive, so registers keep their RTL names
yosys rename -wire -suffix _reg

# FLOPS
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [seq_lib SS $primary] {*}$dont_use_args
opt
setundef -zero

# LOGIC
# abc maps for delay against the func clock, read from the block's SDC.
set sdc_text [read [open [lindex $::env(SDC) 0]]]
if {![regexp {create_clock\s[^\n]*-period\s+([0-9.]+)} $sdc_text -> period]} {
  error "no clock period found in [lindex $::env(SDC) 0]"
}
# Driver and load for abc's delay model, about four small buffer inputs
set constr $out_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$primary"
puts $handle "set_load 3.898"
close $handle

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_$abc_script.script {*}$lib_args {*}$dont_use_args -constr $constr -D $period

# CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$primary H -locell TIELOx1_ASAP7_75t_$primary L
insbuf -buf BUFx2_ASAP7_75t_$primary A Y
check -assert -mapped
tee -o $out_dir/1_synth.stat stat {*}$lib_args {*}[concat {*}[lmap lib [macro_libs $macro_names] {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
