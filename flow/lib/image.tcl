read_db $::env(BUILD_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc box_um {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Outline, macros, cells and pins in um, one rectangle a line
set handle [open $::env(SHAPES) w]
puts $handle "die [box_um [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set kind tap
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind logic
  }
  puts $handle "$kind [box_um [$inst getBBox]]"
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  puts $handle "pin [box_um [$port getBBox]]"
}
close $handle
