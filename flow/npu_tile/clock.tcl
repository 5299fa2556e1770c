set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and M6, and M5 has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well apart from the registers. Their clock pins leave the clock net while
# the tree is built and join the nearest register leaf of the same net after.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set term [$inst findITerm clk]
  lappend sram_pins [list $term [[$term getNet] getName]]
  $term disconnect
}

# TREE
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 25 -dont_use_dummy_load

# Leaf nets of the free tree: reached from the clock net through the tree's
# buffers only, never through a clock gate, and driving registers.
set leaves {}
set pending [lsort -unique [lmap pin $sram_pins {lindex $pin 1}]]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending [$output getName]
      }
    } elseif {[string match SDF* $master]} {
      dict set leaves $name 1
    }
  }
}

# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest register leaf. The pin is 25 fF, so the long
# wire goes on the buffer's input and not on the pin.
set count 0
foreach pin $sram_pins {
  lassign $pin term name
  lassign [$term getAvgXY] found x y
  set nearest ""
  set best Inf
  foreach leaf [dict keys $leaves] {
    set driver [[$block findNet $leaf] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  if {$nearest eq ""} {
    error "no register leaf of $name for [[$term getInst] getName]"
  }
  set leaf_buffer [$nearest getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$count]
  set net [odb::dbNet_create $block clknet_sram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $term connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr count
}
puts "joined $count SRAM clock pins to the register tree"

# DELAY BUFFERS
# The tree builder pads the free registers' branch with a chain of delay
# buffers to match the gated branches, and overshoots by about one buffer.
# Buffers are taken out of the chain while the free branch ends more than
# half a buffer after the gated ones.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set free_pins {}
foreach name [dict keys $leaves] {
  foreach term [[$block findNet $name] getITerms] {
    if {[$term isInputSignal] && [string match SDF* [[[$term getInst] getMaster] getName]]} {
      lappend free_pins [get_pins [string map {\\ {}} [[$term getInst] getName]]/CLK]
    }
  }
}
foreach pin $sram_pins {
  lappend free_pins [get_pins [string map {\\ {}} [[[lindex $pin 0] getInst] getName]]/clk]
}
set all_pins [get_pins -of_objects [all_registers -clock clk] -filter "is_clock==1"]
set gated_pins [lmap pin $all_pins {expr {$pin in $free_pins ? [continue] : $pin}}]

proc latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

set chain [lsort -dictionary [lmap inst [$block getInsts] {expr {[string match delaybuf_* [$inst getName]] ? [$inst getName] : [continue]}}]]
set removed 0
while {[llength $chain]} {
  set name [lindex $chain end]
  set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  if {[latest $free_pins] - [latest $gated_pins] <= $delay / 2} break
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set chain [lrange $chain 0 end-1]
  incr removed
  estimate_parasitics -placement
}
puts [format "removed %d delay buffers, free branch ends at %.1f ps, gated at %.1f ps" $removed [latest $free_pins] [latest $gated_pins]]
