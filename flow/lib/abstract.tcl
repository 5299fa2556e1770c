# ABSTRACT LEF
# write_abstract_lef -bloat_occupied_layers covers each occupied layer in one obstruction, pins
# included. On every layer that carries a signal pin, the obstruction is cut back around each such
# pin by the spacing that the router keeps from it. The layers above and below stay covered, so a
# router outside the block reaches an edge pin on its own layer from outside, and the strips between
# the pins stay obstructed, so no wire can run along the edge across them.
proc write_block_abstract {lef_file} {
  write_abstract_lef -bloat_occupied_layers $lef_file

  set handle [open $lef_file]
  set lines [split [read $handle] \n]
  close $handle

  # Signal pin shapes by layer
  set holes [dict create]
  set section {}
  set use SIGNAL
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set section pin; set use SIGNAL; set pin_shapes {} }
      USE { set use [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$section eq "pin"} {
          lappend pin_shapes $layer [lrange $words 1 4]
        }
      }
      END {
        if {$section eq "pin" && [llength $words] == 2 && [lindex $words 1] ne "PORT"} {
          if {$use ni {POWER GROUND}} {
            foreach {pin_layer box} $pin_shapes {
              dict lappend holes $pin_layer $box
            }
          }
          set section {}
        }
      }
    }
  }

  # Obstructions rewritten, each pin shape grown by its layer's spacing
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set kept {}
  set section {}
  set cut 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "OBS"} {
      set section obs
    } elseif {$section eq "obs" && $keyword eq "END"} {
      set section {}
    } elseif {$section eq "obs" && $keyword eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$section eq "obs" && $keyword eq "RECT" && [dict exists $holes $layer]} {
      # The router takes an obstruction as wide metal, which needs more than the minimum spacing
      # (M4: 72 nm against 24), so the spacing is the one for the rectangle's own width.
      lassign [lrange $words 1 4] x1 y1 x2 y2
      set width [expr {round(min($x2 - $x1, $y2 - $y1) * $dbu)}]
      set spacing [expr {double([[$tech findLayer $layer] getSpacing $width $width]) / $dbu}]
      set grown [lmap box [dict get $holes $layer] {
        lassign $box x1 y1 x2 y2
        list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]
      }]
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      foreach box [subtract_boxes [lrange $words 1 4] $grown] {
        lappend kept [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent {*}$box]
      }
      incr cut
      continue
    }
    lappend kept $line
  }
  if {[dict size $holes] > 0 && $cut == 0} {
    error "no obstruction found on the pin layers [dict keys $holes] of $lef_file"
  }

  set handle [open $lef_file w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  puts "abstract: obstruction cut back around the signal pins on [join [dict keys $holes] {, }]"
}

# A box less a set of holes, as boxes, cut in strips across whichever axis gives fewer boxes
proc subtract_boxes {box holes} {
  set best {}
  foreach axis {x y} {
    set boxes [subtract_in_strips $box $holes $axis]
    if {$best eq "" || [llength $boxes] < [llength $best]} {
      set best $boxes
    }
  }
  return $best
}

proc subtract_in_strips {box holes axis} {
  # With axis y the strips run along y, so the coordinates are swapped in and out.
  set swap [expr {$axis eq "y"}]
  if {$swap} {
    set box [swap_box $box]
    set holes [lmap hole $holes {swap_box $hole}]
  }
  lassign $box x1 y1 x2 y2
  set cuts [list $x1 $x2]
  set inside {}
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx2 <= $x1 || $hx1 >= $x2 || $hy2 <= $y1 || $hy1 >= $y2} continue
    lappend inside $hole
    lappend cuts [expr {max($hx1, $x1)}] [expr {min($hx2, $x2)}]
  }
  set cuts [lsort -real -unique $cuts]
  set boxes {}
  foreach left [lrange $cuts 0 end-1] right [lrange $cuts 1 end] {
    # Free intervals of this strip along the other axis
    set spans {}
    foreach hole $inside {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hx1 < $right && $hx2 > $left} {
        lappend spans [list [expr {max($hy1, $y1)}] [expr {min($hy2, $y2)}]]
      }
    }
    set low $y1
    foreach span [lsort -real -index 0 $spans] {
      lassign $span from to
      if {$from > $low} {
        lappend boxes [list $left $low $right $from]
      }
      set low [expr {max($low, $to)}]
    }
    if {$low < $y2} {
      lappend boxes [list $left $low $right $y2]
    }
  }
  if {$swap} {
    set boxes [lmap b $boxes {swap_box $b}]
  }
  return $boxes
}

proc swap_box {box} {
  lassign $box x1 y1 x2 y2
  return [list $y1 $x1 $y2 $x2]
}
