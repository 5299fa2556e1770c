set block [ord::get_db_block]
set tech [ord::get_db_tech]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, far above the routed layers.
set_wire_rc -clock -layer $clock_wire_layer

# TILE INSERTION
set handle [open $tile_insertion_file]
set text [read $handle]
close $handle
if {![regexp {tile_insertion_ps\s+([0-9.]+)\s+([0-9.]+)} $text -> tile_min tile_max]} {
  error "no tile_insertion_ps line in $tile_insertion_file"
}
set tile_mean [expr {($tile_min + $tile_max) / 2.0}]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Buffer centred on (x, y) in um, driven by the given net, with a new net on its output
proc clock_buffer {name master x y input} {
  global block
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$cell getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

# A chain of count buffers spread from (x0, y0) to (x1, y1) between a net and the given loads. An
# earlier chain of the same name is taken out first.
proc delay_chain {name input loads count master x0 y0 x1 y1} {
  global block
  set first [$block findInst ${name}_0]
  if {$first ne "NULL"} {
    set input [[$first findITerm A] getNet]
  }
  for {set index 0} {[set inst [$block findInst ${name}_$index]] ne "NULL"} {incr index} {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set net $input
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {$count == 1 ? 0.5 : double($index) / ($count - 1)}]
    set net [clock_buffer ${name}_$index $master [expr {$x0 + $fraction * ($x1 - $x0)}] \
      [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

proc sta_pin {term} {
  return [get_pins "[string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]"]
}

# Late arrival at each pin, in ps
proc arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}


# CLOCK SINKS
# The tree builder puts hard macros on a macro tree of its own and ignores pin latencies, so the tile
# pins are driven from the trunk by hand. The top's registers and clock gates of clk are hung on
# regional hubs below.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tile_pins {}
set register_sinks {}
set gate_sinks {}
foreach term [$clock_net getITerms] {
  if {![$term isInputSignal]} continue
  set master [[$term getInst] getMaster]
  if {[$master isBlock]} {
    lappend tile_pins $term
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_sinks $term
  } else {
    lappend register_sinks $term
  }
}
if {[llength $tile_pins] != 8} {
  error "expected 8 tile clock pins on clk, found [llength $tile_pins]"
}
foreach term [concat $tile_pins $register_sinks $gate_sinks] {
  $term disconnect
}

# TRUNK
# BUFx24 stages from the clk pin to the middle of the spine, and from there to a buffer halfway between
# the two rows on either side, which drives both rows' tile leaves and row taps. Every row is then the
# same distance from the pin, so the tile pins match at every corner without delay buffers. A buffer
# at each row would cost a stage of about 45 ps for 115 um less wire (runs/npu_top_clock.rst).
# The 230 um wire from the centre to each side buffer has a repeater halfway: on a copy of the
# scan-stitched top it took the tile pins from 305.8 to 302.8 ps at SS and 220.0 to 212.3 ps at FF,
# and the latest top register from 603.4 to 589.6 ps (runs/npu_top_clock.rst).
# The repeater and the side buffer on each side are SLVT. With LVT buffers there the ea94720 build
# reached 601.3 ps root to flop against 595, and the same swap by ECO on its routed database took it
# to 587.1 ps (runs/npu_top_eco_trunk.rst).
set left_edge 0
set right_edge Inf
set stack_bottom Inf
foreach term $tile_pins {
  set box [[$term getInst] getBBox]
  if {[[$term getInst] getOrient] eq "MY"} {
    set left_edge [expr {max($left_edge, [microns [$box xMax]])}]
  } else {
    set right_edge [expr {min($right_edge, [microns [$box xMin]])}]
  }
  set stack_bottom [expr {min($stack_bottom, [microns [$box yMin]])}]
}
set spine_x [expr {($left_edge + $right_edge) / 2.0}]
set port_box [$clock_port getBBox]
set entry_x [expr {[microns [$port_box xMax]] + 2.0}]
set centre_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set trunk_master BUFx24_ASAP7_75t_L
set side_master BUFx24_ASAP7_75t_SL
set tap_master BUFx16f_ASAP7_75t_L
set leaf_master BUFx8_ASAP7_75t_L
set delay_master BUFx4_ASAP7_75t_L
set repeat_master BUFx16f_ASAP7_75t_L
set repeat_distance 60.0

set net [clock_buffer clkbuf_trunk_entry $trunk_master $entry_x $centre_y $clock_net]
set trunk_nets [list $clock_net $net]
set centre_net [clock_buffer clkbuf_trunk_centre $trunk_master $spine_x $centre_y $net]
lappend trunk_nets $centre_net

# Tile rows by their clock pins' height
set rows {}
foreach term $tile_pins {
  lassign [$term getAvgXY] found x y
  dict lappend rows [format %.3f [microns $y]] $term
}

set row_nets {}
set side_nets {}
foreach side {south north} {
  set side_ys [lmap y [dict keys $rows] {
    expr {($y < $centre_y) == ($side eq "south") ? $y : [continue]}
  }]
  set middle_y [expr {[tcl::mathop::+ {*}$side_ys] / [llength $side_ys]}]
  set mid_net [clock_buffer clkbuf_trunk_${side}_mid $side_master $spine_x \
    [expr {($centre_y + $middle_y) / 2.0}] $centre_net]
  lappend trunk_nets $mid_net
  set side_net [clock_buffer clkbuf_trunk_$side $side_master $spine_x $middle_y $mid_net]
  lappend trunk_nets $side_net
  dict set side_nets $side $side_net
  foreach y $side_ys {
    dict set row_nets $y $side_net
  }
}

# TAPS
# At each row the side buffer drives an LVT BUFx8 beside each tile clock pin (the driver that the
# tile's sign-off assumes) and a row tap for the top's registers. The south band, whose west end lies
# 300 um from row 0's tap, has a tap of its own at the foot of the spine, driven by the south side
# buffer, so that its registers do not hang on a chain of repeaters behind row 0.
set tile_ys [lsort -real [dict keys $row_nets]]
set row_taps {}
foreach y $tile_ys {
  set index [lsearch $tile_ys $y]
  set trunk_net [dict get $row_nets $y]
  foreach term [dict get $rows $y] {
    lassign [$term getAvgXY] found x
    set leaf_x [expr {[microns $x] < $spine_x ? $left_edge + 3.0 : $right_edge - 3.0}]
    $term connect [clock_buffer clkbuf_tile_[[$term getInst] getName] $leaf_master $leaf_x $y $trunk_net]
  }
  dict set row_taps $y [clock_buffer clkbuf_row_tap_$index $tap_master $spine_x $y $trunk_net]
}

# The band is 250 to 400 um from the side buffers, so its registers would end about 100 ps after the
# tile rows' registers however their trees were built. It branches off at the spine's centre instead,
# behind a trunk buffer beside the centre buffer, and runs down the spine through a trunk buffer every
# band_repeat um to a band buffer at its foot, which drives a tap for each band group below.
set band_y [expr {$stack_bottom / 2.0}]
set band_repeat 100.0
set band_start [clock_buffer clkbuf_band_driver $trunk_master $spine_x [expr {$centre_y - 3.0}] $centre_net]
lappend trunk_nets $band_start
set band_count [expr {int(ceil(($centre_y - $band_y) / $band_repeat)) - 1}]
set band_net [clock_buffer clkbuf_band_foot $trunk_master $spine_x $band_y $band_start]
if {$band_count > 0} {
  set band_first [expr {$centre_y - ($centre_y - $band_y) / ($band_count + 1)}]
  set band_last [expr {$band_y + ($centre_y - $band_y) / ($band_count + 1)}]
  delay_chain clkbuf_band_trunk $band_start [list [[[$band_net getFirstOutput] getInst] findITerm A]] \
    $band_count $trunk_master $spine_x $band_first $spine_x $band_last
  for {set index 0} {$index < $band_count} {incr index} {
    lappend trunk_nets [[[$block findInst clkbuf_band_trunk_$index] findITerm Y] getNet]
  }
}
lappend trunk_nets $band_net
dict set row_nets $band_y $band_net
set tap_ys [lsort -real [dict keys $row_nets]]

# Registers in the south band hang on a band tap. Above it, a register of row r's merge, broadcast
# or status stage hangs on row r's tap when it lies within 0.6 row pitches of it. By distance alone,
# row 1's merge entries near the channel above went to row 2 on the northern side buffer, and tile
# 1's drain into them missed hold at FF by 3 ps (runs/npu_top_signoff_67d4670.rst). The band comes
# first, since row 0's broadcast registers in the band, hung on row 0's tap by name, missed hold at
# FF by 11.5 ps from the band's input registers (runs/npu_top_signoff_00ae88e.rst). Registers that
# placement put further away, such as row 0's MBIST fail flags, which spread up the spine, stay with
# the nearest row, since a hub 400 um from its tap ended 130 ps late.
set row_reach [expr {0.6 * ([lindex $tile_ys end] - [lindex $tile_ys 0]) / ([llength $tile_ys] - 1)}]

# A register that a band register feeds and that lies within band_reach above the band joins the band
# as well. Row 0's broadcast registers sit 14 um above the band at the foot of the spine and take the
# input stream's entries: hung on row 0's tap, their clock parted from the entries' at the spine's
# centre and missed hold at FF by 10.5 ps (runs/npu_top_signoff_7a001f1.rst).
set band_reach 30.0
set band_registers {}
foreach term $register_sinks {
  if {[microns [lindex [$term getAvgXY] 2]] < $stack_bottom} {
    dict set band_registers [[$term getInst] getName] 1
  }
}
foreach term $gate_sinks {
  foreach load [[[[$term getInst] findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && [microns [lindex [$load getAvgXY] 2]] < $stack_bottom} {
      dict set band_registers [[$load getInst] getName] 1
    }
  }
}

# Whether a band register drives the register's data through at most depth cells
proc fed_by_band {inst depth} {
  global band_registers
  set pending [list [list $inst $depth]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry cell left
    foreach term [$cell getITerms] {
      if {![$term isInputSignal] || [$term isClocked] || [$term getNet] eq "NULL"} continue
      if {[[$term getNet] getSigType] in {POWER GROUND CLOCK}} continue
      set driver [[$term getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set name [$source getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      if {[dict exists $band_registers $name]} {
        return 1
      }
      if {[[$source getMaster] isBlock] || [$source findITerm CLK] ne "NULL" || $left <= 1} continue
      lappend pending [list $source [expr {$left - 1}]]
    }
  }
  return 0
}

# The rule is applied until nothing more joins, since a register that joins the band feeds others in
# turn: with one pass, a scan lockup latch fed by a control register that had joined stayed on row 0's
# tap, clocked 67 ps after it, and missed hold at FF by 15.2 ps after the clock stage's repair.
set candidates {}
foreach term $register_sinks {
  set y [microns [lindex [$term getAvgXY] 2]]
  if {$y >= $stack_bottom && $y < $stack_bottom + $band_reach} {
    lappend candidates [$term getInst]
  }
}
foreach term $gate_sinks {
  foreach load [[[[$term getInst] findITerm GCLK] getNet] getITerms] {
    set y [microns [lindex [$load getAvgXY] 2]]
    if {[$load isInputSignal] && $y >= $stack_bottom && $y < $stack_bottom + $band_reach} {
      lappend candidates [$load getInst]
    }
  }
}
set band_fed 0
while {1} {
  set joined 0
  foreach inst $candidates {
    if {[dict exists $band_registers [$inst getName]] || ![fed_by_band $inst 6]} continue
    dict set band_registers [$inst getName] 1
    incr joined
  }
  if {!$joined} break
  incr band_fed $joined
}

proc nearest_row {term} {
  global tile_ys band_y band_registers row_reach
  lassign [$term getAvgXY] found x y
  set y [microns $y]
  if {[dict exists $band_registers [[$term getInst] getName]]} {
    return $band_y
  }
  if {[regexp {^gen_row\[([0-9]+)\]\.} [string map {\\ {}} [[$term getInst] getName]] -> row]
      && abs([lindex $tile_ys $row] - $y) <= $row_reach} {
    return [lindex $tile_ys $row]
  }
  set nearest [lindex $tile_ys 0]
  foreach tap_y $tile_ys {
    if {abs($tap_y - $y) < abs($nearest - $y)} {
      set nearest $tap_y
    }
  }
  return $nearest
}

# GROUPING BY LOCATION
# Items are lists {term x y ...} in database units.
proc span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_groups {items count} {
  if {$count <= 1} {
    if {[llength $items] <= 1 || [span $items] <= 60.0} {
      return [list $items]
    }
    set count 2
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $items] * $first_count / $count}]
  return [concat [split_groups [lrange $items 0 [expr {$cut - 1}]] $first_count] \
    [split_groups [lrange $items $cut end] [expr {$count - $first_count}]]]
}

# Buffers for groups of items {term x y}, each at its group's centre and driving that group
proc group_buffers {prefix master net items size} {
  set buffers {}
  set count [expr {([llength $items] + $size - 1) / $size}]
  foreach group [split_groups $items $count] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set output [clock_buffer ${prefix}_[incr ::buffer_count] $master [microns $x] [microns $y] $net]
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $output
    }
    set input [[[$output getFirstOutput] getInst] findITerm A]
    lappend buffers [list $input {*}[lrange [$input getAvgXY] 1 2]]
  }
  return $buffers
}

proc regions {items limit} {
  if {[llength $items] <= 1 || [span $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set cut [expr {[llength $items] / 2}]
  return [concat [regions [lrange $items 0 [expr {$cut - 1}]] $limit] [regions [lrange $items $cut end] $limit]]
}

proc centre {items} {
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
  return [list $x $y]
}

# REGIONS
# The scan chains link neighbouring registers whatever their clock gate, and such a link misses hold
# at FF wherever the two clock paths part more than a few buffers above the registers, since the
# derates then apply to the whole of both branches. The top's registers of each row, gated or not,
# are therefore split into regions of at most region_span, each with a hub buffer at its centre. Below
# a hub the region's free registers get a register tap and a tree of the tree builder, and every clock
# gate with registers in the region gets a copy of its own there, with the same enables. A gate drives
# leaf buffers of its own for up to 20 registers within 60 um, and branch buffers for up to six leaves
# where it has more. Gated nets are never handed to the tree builder, which clones the driver of a
# named net whose sinks lie apart and leaves the clones' nets without a tree.
#
# The registers that capture a tile output (the drain buffers' entries) get hubs of their own, clocked
# capture_lead earlier than the rest. A tile's drain outputs change 274 ps after its clock pin at SS
# and 155 ps at FF, about when the top's registers are clocked, so without the lead every such bit
# needs hold buffers; the entries' paths onwards gain the same time for setup.
set region_span 60.0
set capture_lead 30.0

proc register_class {term} {
  set data [[$term getInst] findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return other
  }
  set driver [[$data getNet] getFirstOutput]
  for {set level 0} {$level < 2 && $driver ne "NULL"} {incr level} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return capture
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return other
    }
    set input [$inst findITerm A]
    set driver [expr {[$input getNet] eq "NULL" ? "NULL" : [[$input getNet] getFirstOutput]}]
  }
  return other
}

set row_items {}
foreach term $register_sinks {
  dict lappend row_items [nearest_row $term] [list $term {*}[lrange [$term getAvgXY] 1 2] free [register_class $term]]
}
foreach term $gate_sinks {
  set gate [$term getInst]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      dict lappend row_items [nearest_row $load] [list $load {*}[lrange [$load getAvgXY] 1 2] $gate \
        [register_class $load]]
    }
  }
}

puts "$band_fed registers fed by the band within $band_reach um above it hang on the band"

set buffer_count 0
set hubs {}
set register_taps {}
set copies {}
set band_tap_span 120.0
set tap_groups {}
dict for {y items} $row_items {
  if {$y != $band_y} {
    lappend tap_groups [list $y $items]
    continue
  }
  foreach group [regions $items $band_tap_span] {
    lappend tap_groups [list $y $group]
  }
}
set band_taps 0
set capture_hubs {}
foreach tap_group $tap_groups {
  lassign $tap_group y items
  if {$y == $band_y} {
    lassign [centre $items] x y_centre
    set tap_net [clock_buffer clkbuf_band_tap_[incr band_taps] $tap_master [microns $x] [microns $y_centre] \
      $band_net]
  } else {
    set tap_net [dict get $row_taps $y]
  }
  foreach class {capture other} {
    foreach region [regions [lmap item $items {expr {[lindex $item 4] eq $class ? $item : [continue]}}] $region_span] {
      if {![llength $region]} continue
      lassign [centre $region] x y_centre
      set hub_net [clock_buffer clkbuf_hub_[llength $hubs] $tap_master [microns $x] [microns $y_centre] $tap_net]
      if {$class eq "capture"} {
        dict set capture_hubs clkbuf_hub_[llength $hubs] 1
      }
      lappend hubs $hub_net
      set owners {}
      foreach item $region {
        dict lappend owners [lindex $item 3] $item
      }
      dict for {owner members} $owners {
        lassign [centre $members] x y_centre
        if {$owner eq "free"} {
          set net [clock_buffer clkbuf_register_tap_[llength $register_taps] $tap_master [microns $x] \
            [microns $y_centre] $hub_net]
          foreach item $members {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $net
          }
          lappend register_taps $net
          continue
        }

        # The first region of a gate keeps the gate, the others get copies.
        set name [$owner getName]
        if {[dict exists $copies $name]} {
          set gate [odb::dbInst_create $block [$owner getMaster] ${name}_region_[dict get $copies $name]]
          foreach pin {ENA SE} {
            set net [[$owner findITerm $pin] getNet]
            if {$net ne "NULL"} {
              [$gate findITerm $pin] connect $net
            }
          }
          set gated_net [odb::dbNet_create $block clknet_${name}_region_[dict get $copies $name]]
          $gated_net setSigType CLOCK
          [$gate findITerm GCLK] connect $gated_net
        } else {
          set gate $owner
          set gated_net [[$gate findITerm GCLK] getNet]
        }
        dict incr copies $name
        [$gate findITerm CLK] connect $hub_net
        $gate setLocation [expr {int($x)}] [expr {int($y_centre)}]
        $gate setPlacementStatus PLACED
        set leaves [group_buffers clkbuf_gated_leaf $leaf_master $gated_net $members 20]
        if {[llength $leaves] > 6 || [span $leaves] > 80.0} {
          set leaves [group_buffers clkbuf_gated_branch $tap_master $gated_net $leaves 6]
        }
        set master [expr {[llength $leaves] <= 2 ? "ICGx2_ASAP7_75t_L" : "ICGx4_ASAP7_75t_L"}]
        $gate swapMaster [[ord::get_db] findMaster $master]
      }
    }
  }
}
set copy_count [expr {[tcl::mathop::+ 0 {*}[dict values $copies]] - [dict size $copies]}]
puts [format "%d hubs (%d for tile captures), %d register taps for %d free registers, %d clock gates of clk with %d copies" \
  [llength $hubs] [dict size $capture_hubs] [llength $register_taps] [llength $register_sinks] [llength $gate_sinks] $copy_count]

# TREES
# Register taps, and the ordinary trees of reg_clk and tck with the nets behind reg_clk's gates
set tree_nets [lmap net $register_taps {$net getName}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm CLK] getNet]
  if {$input eq "NULL" || [string match clknet_clkbuf_hub_* [$input getName]]} continue
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tree_nets reg_clk tck
set buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx24_ASAP7_75t_L -buf_list $buffers \
  -sink_clustering_enable -sink_clustering_size 25 -dont_use_dummy_load

set clones [lmap inst [$block getInsts] {expr {[string match *clone* [$inst getName]] ? [$inst getName] : [continue]}}]
if {[llength $clones]} {
  puts "cloned by the tree builder: $clones"
}

# PORT BUFFERS
# The tree builder puts its root buffer at the centre of the sinks, so the tck port drove a long wire
# into it and the root buffer's input saw 0.46 ns of slew (runs/npu_top_signoff_67d4670.rst). Once
# the trees are built, the tck and reg_clk ports get a buffer beside them in front of the root. Put
# in before the tree, the buffer was cloned by the tree builder, whose clones get no tree.
foreach name {reg_clk tck} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set box [$port getBBox]
  set root [clock_buffer clkbuf_port_$name $tap_master [expr {[microns [$box xMax]] + 2.0}] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $net]
  foreach term $loads {
    $term disconnect
    $term connect $root
  }
}

# PORT WIRES
# The wire from a port buffer to its tree's root, 465 um for tck, is repeated every repeat_distance,
# east along the south band at the port's height and then north to the root along the spine, both
# free of tiles.
set port_repeaters 0
foreach name {reg_clk tck} {
  set net [$block findNet clknet_clkbuf_port_$name]
  lassign [[[$block findInst clkbuf_port_$name] findITerm Y] getAvgXY] found x0 y0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x1 y1
    set across [expr {abs($x1 - $x0)}]
    set length [expr {$across + abs($y1 - $y0)}]
    set count [expr {int(ceil([microns $length] / $repeat_distance)) - 1}]
    set input $net
    for {set index 1} {$index <= $count} {incr index} {
      set step [expr {$index * $length / ($count + 1)}]
      if {$step <= $across} {
        set x [expr {$x0 + ($x1 >= $x0 ? $step : -$step)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($step - $across)}]
      }
      set input [clock_buffer clkbuf_port_${name}_repeater_[incr port_repeaters] $repeat_master \
        [microns $x] [microns $y] $input]
    }
    if {$count > 0} {
      $term disconnect
      $term connect $input
    }
  }
}
puts "$port_repeaters repeaters between the tck and reg_clk port buffers and their roots"

# FAR SINKS OF TCK AND REG_CLK
# The tree builder can leave a leaf with a few sinks far across the block: a tck leaf in the spine drove
# the TAP's registers and its negative-edge inverter in the south band, 383 um away, at 485 ps slew.
# Sinks of a leaf that spans more than far_span um are cut into groups of at most far_group um. Every
# group but the nearest gets a copy of the leaf's driver beside it, fed from the driver's input through
# one repeater per repeat_distance. On tck the bound is tighter: leaves of up to 100 um over the TAP's
# data registers, which spread up the spine with the MBIST fail flags they capture, left 105 clock
# pins over 60 ps of slew, up to 220.5 ps (runs/npu_top_signoff_7a001f1.rst).
set far_copies 0
set far_bounds {tck {40.0 30.0} reg_clk {100.0 60.0}}
foreach root {tck reg_clk} {
  lassign [dict get $far_bounds $root] far_span far_group
  set pending [list [$block findNet $root]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[string match {[BI][UNC][FVG]*} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
        if {[string match BUF* $master] || [string match ICG* $master]} continue
      }
      lappend sinks [list $term {*}[lrange [$term getAvgXY] 1 2]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength $sinks] < 2 || [span $sinks] <= $far_span} continue
    if {![string match {[BI][UN][FV]*} [[[$driver getInst] getMaster] getName]]} continue

    lassign [$driver getAvgXY] found x0 y0
    set ranked [lsort -real -index 0 [lmap group [regions $sinks $far_group] {
      lassign [centre $group] x y
      list [expr {abs($x - $x0) + abs($y - $y0)}] $group
    }]]
    set input [[[$driver getInst] findITerm A] getNet]
    set master [[[$driver getInst] getMaster] getName]
    foreach entry [lrange $ranked 1 end] {
      lassign $entry distance group
      lassign [centre $group] x y
      set name clkbuf_far_[incr far_copies]
      set copy_net [clock_buffer $name $master [microns $x] [microns $y] $input]
      set count [expr {int(ceil([microns $distance] / $repeat_distance)) - 1}]
      if {$count > 0} {
        set last [expr {double($count) / ($count + 1)}]
        delay_chain ${name}_repeater $input [list [[[$copy_net getFirstOutput] getInst] findITerm A]] $count \
          $repeat_master [microns $x0] [microns $y0] \
          [microns [expr {int($x0 + $last * ($x - $x0))}]] [microns [expr {int($y0 + $last * ($y - $y0))}]]
      }
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $copy_net
      }
    }
  }
}
puts "$far_copies far sink groups of tck and reg_clk given a driver of their own"

# LEAVES BESIDE THEIR REGISTERS
# The tree builder can still leave a leaf buffer well away from the registers it drives. In the
# ea94720 build a tck leaf stood in the spine 52 um from its 14 TAP data registers, at the end of
# 71 um of M3, and those registers saw up to 80.1 ps of clock slew at TT against 60 ps. A tck or
# reg_clk buffer that drives registers only, with their centre more than leaf_reach um away, is moved
# to that centre, so that the long wire is its input's, with a single load.
set leaf_reach 20.0
set leaf_moves 0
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
      lappend sinks [list $term {*}[lrange [$term getAvgXY] 1 2]]
    }
    set driver [$net getFirstOutput]
    if {$buffered || [llength $sinks] == 0 || $driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [centre $sinks] x y
    lassign [$driver getAvgXY] found x0 y0
    if {[microns [expr {abs($x - $x0) + abs($y - $y0)}]] <= $leaf_reach} continue
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    incr leaf_moves
  }
}
puts "$leaf_moves leaf buffers of tck and reg_clk moved to their registers"

# REPEATERS
# A long clock wire is slower at FF, relative to the buffers, than at SS, so a branch balanced by delay
# buffers at SS ends late at FF. Every load further than repeat_distance from its driver below the
# row buffers gets its own chain of repeaters, one per repeat_distance, so that each path is built of
# buffer stages that scale alike between corners. Each chain starts beside the driver, since a driver
# with wires to many chains in all directions is itself a long wire.
set pending [lsort -unique [lmap y $tap_ys {dict get $row_nets $y}]]
set below {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_tile_* [$inst getName]]} continue
    set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
    if {$output eq "NULL" || ![string match {[BI][UC][FG]*} $master]} continue
    set next [$output getNet]
    if {$next ne "NULL"} {
      lappend pending $next
      lappend below $next
    }
  }
}
set repeaters 0
foreach net $below {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found x0 y0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x1 y1
    set distance [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    set count [expr {int(ceil($distance / $repeat_distance))}]
    if {$count < 2} continue
    set last [expr {double($count - 1) / $count}]
    delay_chain clkbuf_repeater_[incr repeaters] $net [list $term] $count $repeat_master \
      [microns $x0] [microns $y0] \
      [microns [expr {int($x0 + $last * ($x1 - $x0))}]] [microns [expr {int($y0 + $last * ($y1 - $y0))}]]
  }
}
puts "$repeaters clock wires repeated every $repeat_distance um"

# BALANCE
# Arrivals are judged without the SDC's derates, as the tree's own figures. The stage reads the
# constraints again after this file.
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

proc latest {pins} {
  return [tcl::mathfunc::max {*}[arrivals $pins]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set term [$inst findITerm $name]
    if {$term ne "NULL"} {
      return $term
    }
  }
  error "no clock input on [$inst getName]"
}

# Delay buffers in front of an instance's clock input, beside it
proc delay_in_front {name inst count} {
  global delay_master
  set input [clock_input $inst]
  lassign [$inst getLocation] x y
  delay_chain $name [$input getNet] [list $input] $count $delay_master [microns $x] [microns $y] \
    [microns $x] [microns $y]
}

# Registers and lockup latches of clk in the top, grouped by the cell that drives their clock pin.
# A group whose driver also drives anything else is left as it is.
set register_pins {}
set groups {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "npu_tile"} continue
  lappend register_pins $pin
  set term [sta::sta_to_db_pin $pin]
  dict lappend groups [[[[$term getNet] getFirstOutput] getInst] getName] $pin
}
set register_count [llength $register_pins]
dict for {name pins} $groups {
  set output [[$block findInst $name] getFirstOutput]
  set loads [llength [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
  if {$loads != [llength $pins]} {
    dict unset groups $name
  }
}
set tile_clock_pins [lmap term $tile_pins {sta_pin $term}]
puts [format "%d top registers on clk in %d leaf groups" $register_count [dict size $groups]]

proc report_arrivals {label} {
  global tile_clock_pins register_pins
  lassign [spread [arrivals $tile_clock_pins]] pin_first pin_last
  set values [arrivals $register_pins]
  lassign [spread $values] first last
  puts [format "%s: tile clock pins %.1f to %.1f ps, top registers %.1f to %.1f ps (mean %.1f)" \
    $label $pin_first $pin_last $first $last [mean $values]]
}
report_arrivals "tree built"

# A BUFx4 chained in front of a leaf or a hub adds about 30 ps at SS, and 24.5 ps in front of a
# tile's BUFx8.
set unit 30.0
set tile_unit 24.5

# LEAF BALANCE
# Under each hub, gated and free leaves end apart by a gate, a tree level or a repeater, so each early
# leaf is delayed towards the latest leaf of its hub. The hub's own delay below then centres them.
proc registers_below {net} {
  set pins {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      lappend pins {*}[registers_below [$output getNet]]
    } else {
      lappend pins [sta_pin $term]
    }
  }
  return $pins
}

set tap_pins {}
foreach net $hubs {
  dict set tap_pins [[[$net getFirstOutput] getInst] getName] [registers_below $net]
}

# Every count is taken before the first edit, since a reconnected pin drops its net's parasitics.
set added 0
set edits {}
dict for {tap pins} $tap_pins {
  set names [lsort -unique [lmap pin $pins {
    set term [sta::sta_to_db_pin $pin]
    set name [[[[$term getNet] getFirstOutput] getInst] getName]
    expr {[dict exists $groups $name] ? $name : [continue]}
  }]]
  if {![llength $names]} continue
  set lates [lsort -real [lmap name $names {latest [dict get $groups $name]}]]
  set aim [lindex $lates end]
  foreach name $names {
    set count [expr {int(floor(($aim - [latest [dict get $groups $name]]) / $unit + 0.5))}]
    if {$count > 0} {
      lappend edits [list clkbuf_skew_[incr added] $name $count]
    }
  }
}
foreach edit $edits {
  lassign $edit chain name count
  delay_in_front $chain [$block findInst $name] $count
}
estimate_parasitics -placement
report_arrivals "$added leaves delayed"

# TILE PINS AND HUBS
# An early tile pin gets delay buffers in front of its leaf buffer to meet the latest one. Each
# hub is then delayed so that its registers' mean lands on that pin plus the tile's mean insertion,
# in two passes, since a chain in front of a hub is slower than one in front of a leaf. The delay
# sits above the hub, so that it is common to every register of the region.
proc existing_chain {name} {
  set count 0
  while {[[ord::get_db_block] findInst ${name}_$count] ne "NULL"} {
    incr count
  }
  return $count
}

# The tile pins are matched by the trunk's arrival at the head of each leaf's chain.
proc trunk_arrival {term} {
  set leaf [[[$term getNet] getFirstOutput] getInst]
  set head [[ord::get_db_block] findInst clkbuf_tile_delay_[[$term getInst] getName]_0]
  set input [expr {$head ne "NULL" ? [$head findITerm A] : [$leaf findITerm A]}]
  return [latest [list [sta_pin $input]]]
}

set trunk_last [tcl::mathfunc::max {*}[lmap term $tile_pins {trunk_arrival $term}]]
set edits [lmap term $tile_pins {
  list $term [expr {int(floor(($trunk_last - [trunk_arrival $term]) / $tile_unit + 0.5))}]
}]
foreach edit $edits {
  lassign $edit term count
  set leaf [[[$term getNet] getFirstOutput] getInst]
  delay_in_front clkbuf_tile_delay_[[$term getInst] getName] $leaf $count
}
estimate_parasitics -placement

# A chain's first buffer also drives the wire from the spine, so each chain is corrected once
# against the mean of the pins without one.
set unchained [lmap edit $edits {expr {[lindex $edit 1] == 0 ? [sta_pin [lindex $edit 0]] : [continue]}}]
set pin_aim [mean [arrivals $unchained]]
set edits [lmap edit $edits {
  lassign $edit term count
  if {$count == 0} continue
  list $term [expr {$count + int(floor(($pin_aim - [latest [list [sta_pin $term]]]) / $tile_unit + 0.5))}]
}]
foreach edit $edits {
  lassign $edit term count
  set leaf [[[$term getNet] getFirstOutput] getInst]
  delay_in_front clkbuf_tile_delay_[[$term getInst] getName] $leaf $count
}
estimate_parasitics -placement

# The hubs aim register_lead before the tiles' mean register. On the 3df9b2d top the southern hubs,
# whose trunk routed as estimated, ended 2 to 17 ps later extracted than estimated here, and their
# latest registers went past the 595 ps insertion limit, which the tiles' latest flop meets by 6 ps.
set register_lead 8.0
set target [expr {[latest $tile_clock_pins] + $tile_mean - $register_lead}]

for {set pass 0} {$pass < 2} {incr pass} {
  set edits {}
  dict for {tap pins} $tap_pins {
    set name clkbuf_tap_delay_[regsub -all {[^A-Za-z0-9_]+} [string map {\\ {}} $tap] _]
    set aim [expr {[dict exists $capture_hubs $tap] ? $target - $capture_lead : $target}]
    set count [expr {[existing_chain $name] + int(floor(($aim - [mean [arrivals $pins]]) / $unit + 0.5))}]
    lappend edits [list $name $tap [expr {max(0, $count)}]]
  }
  foreach edit $edits {
    lassign $edit name tap count
    delay_in_front $name [$block findInst $tap] $count
  }
  estimate_parasitics -placement
  report_arrivals "taps, pass $pass, target [format %.1f $target] ps"
}

dict for {tap pins} $tap_pins {
  lassign [spread [arrivals $pins]] first last
  puts [format "  %s %d registers %.1f to %.1f ps, mean %.1f" $tap [llength $pins] $first $last [mean [arrivals $pins]]]
}
foreach pin $tile_clock_pins {
  puts [format "  %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}

# Arrival at each corner, read from the tags of each pin, since a pin's arrival property is the
# latest over both corners
proc corner_arrivals {pins} {
  foreach pin $pins {
    get_property $pin arrival_max_rise
  }
  sta::redirect_string_begin
  foreach pin $pins {
    sta::report_tag_arrivals $pin
  }
  set text [sta::redirect_string_end]
  set values {}
  foreach line [split $text \n] {
    if {[regexp {^ \^ max ([-0-9.]+) / \S+ \d+ (\S+) } $line -> value scene]} {
      dict lappend values $scene $value
    }
  }
  return $values
}

set reg_clk_pins [all_registers -clock reg_clk -clock_pins]
foreach {label pins} [list "tile clock pins" $tile_clock_pins "top registers on clk" $register_pins \
  "registers on reg_clk" $reg_clk_pins] {
  dict for {scene values} [corner_arrivals $pins] {
    puts [format "%s %s: %.1f to %.1f ps, mean %.1f" [string toupper $scene] $label {*}[spread $values] [mean $values]]
  }
}

lassign [spread [arrivals $tile_clock_pins]] pin_first pin_last
lassign [spread [arrivals $register_pins]] first last
puts [format "root to flop through the tiles %.1f to %.1f ps (tile %.1f to %.1f ps)" \
  [expr {min($first, $pin_first + $tile_min)}] [expr {max($last, $pin_last + $tile_max)}] $tile_min $tile_max]

# TRUNK WIRES
# Three times the width and twice the spacing on the clock layers M6 and M7. The deck forbids a
# width that is an even multiple of the layer's minimum (M4.W.3, M5.W.3, M6.W.3), which the double
# width of the first builds broke (runs/npu_top_signoff_rebuild.rst). On M4 and M5, which the trunk
# uses only to reach a buffer's pin, a wide wire bent into the via stack and broke M4.AUX.3 and
# M5.AUX.3, and the router marked it as a non-rectangular shape, as it did where the wide wire met
# the clk pin (runs/npu_top_signoff_00ae88e.rst). So those layers keep the default rule, and the
# 2 um net from the clk pin to the entry buffer is left out.
set dbu [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {3.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [lrange $trunk_nets 1 end] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
