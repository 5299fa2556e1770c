set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t

# CELL FLAVOURS
# Flavour letters as in the cell names (L, R, SL); the first flavour of a
# block's list gives its flops, ties and clock buffers.
proc vt_name {flavour} {
  return [dict get {L LVT R RVT SL SLVT} $flavour]
}

proc cell_lefs {flavours} {
  global platform_dir
  set files {}
  foreach flavour $flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}

# Liberty by corner (SS, TT, FF)
proc cell_libs {corner flavours} {
  global lib_dir
  set files {}
  foreach flavour $flavours {
    set vt [vt_name $flavour]
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc seq_lib {corner flavour} {
  global lib_dir
  return $lib_dir/asap7sc7p5t_SEQ_[vt_name $flavour]_${corner}_nldm_220123.lib
}

# SRAM macros have a typical view only, used at every corner
proc macro_lefs {names} {
  global platform_dir
  set files {}
  foreach name $names {
    lappend files $platform_dir/lef/$name.lef
  }
  return $files
}

proc macro_libs {names} {
  global lib_dir
  set files {}
  foreach name $names {
    lappend files $lib_dir/$name.lib
  }
  return $files
}
