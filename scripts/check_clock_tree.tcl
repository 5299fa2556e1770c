set max_tile_insertion 350.0
set max_insertion 595.0
set max_skew 100.0

proc fail {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# DATABASE AND VIEWS
# Settings come from the environment: CLOCK_DB, and optionally SPEF, SDC,
# CLOCK_WIRE_LAYER, FIGURES (a file for the figures) and, for the top,
# TILE_INSERTION ("MIN MAX" in ps, or the FIGURES file of a tile run).
set db_file [setting CLOCK_DB]
if {$db_file eq "" || ![file isfile $db_file]} {
  fail "no clock-tree database: '$db_file' is missing"
}
read_db $db_file
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {npu_tile npu_top}} {
  fail "$db_file holds $level, not npu_tile or npu_top"
}

set ::env(FLOW_LIB) flow/lib
source flow/lib/platform.tcl
source flow/$level/setup.tcl
suppress_message STA 1212
suppress_message STA 1111
foreach file [concat [cell_libs SS $flavours] [macro_libs $macro_names]] {
  read_liberty $file
}

# A placed design without a tree has the clock port driving its sinks directly.
set clock_net [[$block findBTerm clk] getNet]
set direct 0
foreach term [$clock_net getITerms] {
  set master [[$term getInst] getMaster]
  if {[$term isInputSignal] && ([$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]])} {
    incr direct
  }
}
if {$direct > 0} {
  fail "$level has no clock tree: the clk port drives $direct sinks or clock gates directly"
}

# TIMING
# Insertion and skew are figures of the tree itself, so the SDC's OCV
# derates are taken off again.
set ::clock_tree_built 1
read_sdc [setting SDC constraints/$level/func.sdc]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_propagated_clock [all_clocks]
set spef [setting SPEF]
if {$spef ne ""} {
  if {![file isfile $spef]} {
    fail "SPEF $spef is missing"
  }
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  # Clock wires are estimated on the layer that the tree is routed on, as in
  # the flow, since the platform's clock default of 51 ohm/um is far higher.
  source $platform_dir/setRC.tcl
  set clock_layer [setting CLOCK_WIRE_LAYER M5]
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on $clock_layer"
}

# SINKS
# Registers and macro clock pins of clk. Clock gates are part of the tree.
set sinks [get_pins -quiet [all_registers -clock clk -clock_pins]]
foreach name $macro_names {
  set macros [get_cells -quiet -hierarchical -filter "ref_name == $name"]
  if {[llength $macros]} {
    set sinks [concat $sinks [get_pins -quiet -of_objects $macros -filter "is_clock==1"]]
  }
}

set register_arrivals {}
set macro_arrivals {}
foreach pin [lsort -unique $sinks] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_names} {
    lappend macro_arrivals [list $arrival [get_full_name $pin]]
  } else {
    lappend register_arrivals [list $arrival [get_full_name $pin]]
  }
}
if {![llength $register_arrivals]} {
  fail "$level has no registers on clk"
}

proc spread {arrivals} {
  set sorted [lsort -real -index 0 $arrivals]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

set faults {}
set figures [open [setting FIGURES /dev/null] w]

# TILE
# Late arrival of the core clock at the slow corner, from the tile's clk pin
# to every flop and SRAM clock pin
if {$level eq "npu_tile"} {
  lassign [spread [concat $register_arrivals $macro_arrivals]] earliest latest
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts [format "npu_tile: %d registers, %d macro pins, %s" [llength $register_arrivals] [llength $macro_arrivals] $parasitics]
  foreach kind {register macro} {
    set arrivals [set ${kind}_arrivals]
    if {[llength $arrivals]} {
      lassign [spread $arrivals] first last
      puts [format "npu_tile: %s clock pins %.1f to %.1f ps" $kind [lindex $first 0] [lindex $last 0]]
    }
  }
  puts [format "npu_tile: insertion %.1f to %.1f ps, skew %.1f ps (latest %s, earliest %s)" \
    [lindex $earliest 0] $insertion $skew [lindex $latest 1] [lindex $earliest 1]]
  puts $figures [format "tile_insertion_ps %.1f %.1f" [lindex $earliest 0] $insertion]
  if {$insertion > $max_tile_insertion} {
    lappend faults [format "tile insertion %.1f ps at %s, limit %.0f" $insertion [lindex $latest 1] $max_tile_insertion]
  }
  if {$skew > $max_skew} {
    lappend faults [format "tile skew %.1f ps, limit %.0f" $skew $max_skew]
  }
}

# TOP
# The top's own registers, the tile clock pins, and root to flop through a tile
# with the tile's own insertion added.
if {$level eq "npu_top"} {
  set given [setting TILE_INSERTION]
  if {[file isfile $given]} {
    set handle [open $given]
    set text [read $handle]
    close $handle
    if {![regexp {tile_insertion_ps ([0-9.]+) ([0-9.]+)} $text -> tile_min tile_max]} {
      fail "no tile_insertion_ps line in $given"
    }
  } elseif {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s*$} $given -> tile_min tile_max]} {
  } else {
    fail "TILE_INSERTION gives no tile insertion figure: '$given'"
  }
  if {![llength $macro_arrivals]} {
    fail "no tile clock pins found on clk"
  }

  lassign [spread $register_arrivals] register_first register_last
  lassign [spread $macro_arrivals] pin_first pin_last
  set flat_latest [expr {max([lindex $register_last 0], [lindex $pin_last 0] + $tile_max)}]
  set flat_earliest [expr {min([lindex $register_first 0], [lindex $pin_first 0] + $tile_min)}]
  set flat_skew [expr {$flat_latest - $flat_earliest}]
  puts [format "npu_top: %d registers, %d tile clock pins, %s" [llength $register_arrivals] [llength $macro_arrivals] $parasitics]
  puts [format "npu_top: tile pins %.1f to %.1f ps (latest %s)" [lindex $pin_first 0] [lindex $pin_last 0] [lindex $pin_last 1]]
  puts [format "npu_top: own registers %.1f to %.1f ps (latest %s)" [lindex $register_first 0] [lindex $register_last 0] [lindex $register_last 1]]
  puts [format "npu_top: root to flop %.1f to %.1f ps with the tile's %.1f to %.1f ps, skew %.1f ps" \
    $flat_earliest $flat_latest $tile_min $tile_max $flat_skew]
  puts $figures [format "top_insertion_ps %.1f %.1f\ntop_skew_ps %.1f" $flat_earliest $flat_latest $flat_skew]
  if {$flat_latest > $max_insertion} {
    lappend faults [format "root-to-flop insertion %.1f ps, limit %.0f" $flat_latest $max_insertion]
  }
  if {$flat_skew > $max_skew} {
    lappend faults [format "root-to-flop skew %.1f ps, limit %.0f" $flat_skew $max_skew]
  }
}

close $figures
foreach fault $faults {
  puts "FAIL clock_tree: $fault"
}
exit [expr {[llength $faults] ? 1 : 0}]
