# TRUNK ON EXTRACTED PARASITICS
# In the ea94720 build the router laid the northern side buffer's net in short M7 runs that jog over
# M6, with 21.6 um of M5, and the northern tile leaves came out 7 to 10 ps after the southern ones on
# the extracted parasitics (301.6 to 302.0 ps against 310.3 to 314.2 ps at their outputs, SS). The
# chip's insertion was then 601.3 ps against 595, set by tile 2's and tile 6's registers and by row
# 2's merge buffer. The ECO stage therefore gives both side buffers the SLVT BUFx24, which on that
# database took the northern leaves 8 ps earlier, and balances the sides on the extracted arrivals:
# the side whose tile leaves remain later on average by more than 4 ps also gets an SLVT buffer
# halfway along its trunk (runs/npu_top_eco_trunk.rst). Every leaf and register below a side moves
# with it, so the repair that follows sees the adjusted tree.
set trunk_fast_master BUFx24_ASAP7_75t_SL
set trunk_balance_ps 4.0

proc trunk_leaf_arrivals {block side} {
  set driver [$block findInst clkbuf_trunk_$side]
  if {$driver eq "NULL"} {
    error "no trunk buffer clkbuf_trunk_$side"
  }
  set arrivals {}
  foreach term [[[$driver findITerm Y] getNet] getITerms] {
    set inst [$term getInst]
    if {![string match clkbuf_tile_* [$inst getName]] || [$term isOutputSignal]} continue
    lappend arrivals [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "no tile leaf buffers on clkbuf_trunk_$side"
  }
  return $arrivals
}

proc trunk_summary {block tag} {
  set lines {}
  set means {}
  foreach side {south north} {
    set arrivals [lsort -real [trunk_leaf_arrivals $block $side]]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $side $mean
    lappend lines [format "eco_trunk_%s_%s_leaves_ps %.1f %.1f" $tag $side [lindex $arrivals 0] [lindex $arrivals end]]
  }
  return [list $lines $means]
}

proc trunk_swap {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no trunk buffer $name"
  }
  set old [[$inst getMaster] getName]
  if {$old ne $::trunk_fast_master} {
    replace_cell $name $::trunk_fast_master
  }
  return "eco_trunk_swap $name $old $::trunk_fast_master"
}

# LEAVES OF TCK AND REG_CLK FAR FROM THEIR SINKS
# The tree builder can put a leaf buffer well away from the registers it drives. In the ea94720 build
# the tck leaf clknet_4_6__leaf_tck had its BUFx24 in the spine at (170.3, 285.9) um and its 14 TAP
# data registers 37 to 57 um north of it, and the 71 um of M3 between them gave those registers 68 to
# 80 ps of clock slew at TT, against sign-off's 60 ps. A tck or reg_clk buffer that drives registers
# only, with its registers' centre more than leaf_reach um away, is moved to that centre, so that
# the long wire is its input's, with one load. The detailed placement that follows the repair
# legalizes it.
set leaf_reach 20.0

proc far_leaves {block} {
  set lines {}
  foreach root {tck reg_clk} {
    set pending [list [$block findNet $root]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      set sinks {}
      set buffered 0
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[string match {[BI][UNC][FVG]*} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          set buffered 1
          continue
        }
        lappend sinks [lrange [$term getAvgXY] 1 2]
      }
      set driver [$net getFirstOutput]
      if {$buffered || [llength $sinks] == 0 || $driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ni {PLACED FIRM}} continue
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
      lassign [$driver getAvgXY] found x0 y0
      set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double([[$block getTech] getDbUnitsPerMicron])}]
      if {$distance <= $::leaf_reach} continue
      set box [$inst getBBox]
      $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      $inst setPlacementStatus PLACED
      lappend lines [format "eco_leaf_move %s %s %d sinks %.1f um" [$inst getName] [$net getName] \
        [llength $sinks] $distance]
    }
  }
  return $lines
}

proc eco_clock {} {
  set block [ord::get_db_block]
  lassign [trunk_summary $block before] lines
  foreach side {south north} {
    lappend lines [trunk_swap $block clkbuf_trunk_$side]
  }
  lassign [trunk_summary $block sides] side_lines means
  lappend lines {*}$side_lines
  set late [expr {[dict get $means north] > [dict get $means south] ? "north" : "south"}]
  set early [expr {$late eq "north" ? "south" : "north"}]
  if {[dict get $means $late] - [dict get $means $early] > $::trunk_balance_ps} {
    lappend lines [trunk_swap $block clkbuf_trunk_${late}_mid]
  }
  lassign [trunk_summary $block after] after_lines
  lappend lines {*}$after_lines
  lappend lines {*}[far_leaves $block]
  foreach line $lines {
    puts $line
  }
  return $lines
}
