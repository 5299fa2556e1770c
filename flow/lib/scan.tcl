# DFFHQNxN becomes SDFHxN of the same flavour. Both store D on QN inverted,
# so the function is unchanged while SE is low. SE goes to the enable port
# and SI to one tie-low net until the chains are stitched. The net is
# dont_touch so that placement neither buffers nor weighs it.
proc swap_scan_flops {enable_port tie_cell} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable [$block findNet $enable_port]
  if {$enable eq "NULL"} {
    error "no net for scan enable port $enable_port"
  }

  set tie_master [$db findMaster $tie_cell]
  set tie [odb::dbInst_create $block $tie_master scan_in_tie]
  set tie_net [odb::dbNet_create $block scan_in_tie_net]
  [$tie findITerm L] connect $tie_net

  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
      if {[regexp {^(DFF|DHL|DLL)} $name]} {
        lappend refused "[$inst getName] ($name)"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin for [$inst getName] ($name)"
    }

    # The scan flop has two more pins, so the instance is made anew under
    # the same name with the same nets.
    set inst_name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        dict set nets [[$term getMTerm] getName] [$term getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    [$scan_inst findITerm SI] connect $tie_net
    incr swapped
  }
  if {[llength $refused]} {
    puts "WARNING: [llength $refused] sequential cells have no scan twin:\n[join [lrange $refused 0 19] \n]"
  }
  $tie_net setDoNotTouch true
  puts "swapped $swapped flops to scan flops"
  return $swapped
}

# After global placement the SI pins get one tie for each square of side
# bin_um, placed at the middle of its pins, in place of the single tie.
proc split_scan_ties {tie_cell bin_um} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bin [expr {round($bin_um * $dbu)}]
  set net [$block findNet scan_in_tie_net]
  if {$net eq "NULL"} {
    error "no scan_in_tie_net to split"
  }
  $net setDoNotTouch false

  set groups {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] ne "SI"} continue
    set box [[$term getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups "[expr {$x / $bin}],[expr {$y / $bin}]" [list $term $x $y]
  }

  set master [[ord::get_db] findMaster $tie_cell]
  set count 0
  dict for {key members} $groups {
    set tie [odb::dbInst_create $block $master scan_in_tie_$count]
    set tie_net [odb::dbNet_create $block scan_in_tie_net_$count]
    [$tie findITerm L] connect $tie_net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member term x y
      $term disconnect
      $term connect $tie_net
      incr sum_x $x
      incr sum_y $y
    }
    $tie setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $tie setPlacementStatus PLACED
    incr count
  }

  odb::dbInst_destroy [$block findInst scan_in_tie]
  odb::dbNet_destroy $net
  puts "split the SI tie into $count ties of $bin_um um squares"
  return $count
}
