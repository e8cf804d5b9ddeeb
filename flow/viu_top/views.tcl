# the cluster's abstract, and its timing view at the session's corner only
set block_lefs [list $::env(CLUSTER_LEF)]
set block_libs [dict create $::env(VIEW_CORNER) [list $::env(CLUSTER_LIB)]]

source [file dirname [info script]]/../common/views.tcl

# The abstract's obstructions fill the whole bounding box, the notch too, which would
# keep the neighbor's tag RAMs out of it. Each obstruction is cut back to the L. The
# kit defines no OVERLAP layer, so the SIZE stays that of the bounding box.
proc notch_of_die {} {
  set block [ord::get_db_block]
  set box [$block getDieArea]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set points [[$block getDieAreaPolygon] getPoints]
  if {[llength $points] != 6} {
    error "die of [llength $points] corners, where the notch is cut from an L"
  }

  # the corner of the box that the L leaves out, and the L's inner corner
  foreach {x y} {0 1 2 1 0 3 2 3} {
    set outer [list [lindex $corners $x] [lindex $corners $y]]
    if {$outer ni $points} break
  }
  foreach point $points {
    lassign $point x y
    if {$x ni [list [lindex $corners 0] [lindex $corners 2]] && $y ni [list [lindex $corners 1] [lindex $corners 3]]} {
      set inner $point
    }
  }
  lassign $inner inner_x inner_y
  lassign $outer outer_x outer_y
  set dbu [$block getDbUnitsPerMicron]
  set notch [list [expr {min($inner_x, $outer_x)}] [expr {max($inner_x, $outer_x)}] \
    [expr {min($inner_y, $outer_y)}] [expr {max($inner_y, $outer_y)}]]
  lmap value $notch {expr {double($value) / $dbu}}
}

proc lef_number {value} {
  string trimright [string trimright [format %.4f $value] 0] .
}

proc clear_notch {file} {
  lassign [notch_of_die] notch_x0 notch_x1 notch_y0 notch_y1
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel

  set kept {}
  set section ""
  set cut 0
  foreach line $lines {
    set words [string map {";" ""} [string trim $line]]
    if {$words eq "OBS"} {
      set section obs
    } elseif {$section eq "obs" && $words eq "END"} {
      set section ""
    }
    if {$section ne "obs" || [lindex $words 0] ne "RECT"} {
      lappend kept $line
      continue
    }
    lassign [lrange $words 1 4] x0 y0 x1 y1
    if {$x1 <= $notch_x0 || $x0 >= $notch_x1 || $y1 <= $notch_y0 || $y0 >= $notch_y1} {
      lappend kept $line
      continue
    }

    # the parts of the rectangle west, east, south and north of the notch
    incr cut
    set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
    set pieces {}
    if {$x0 < $notch_x0} { lappend pieces [list $x0 $y0 $notch_x0 $y1] }
    if {$x1 > $notch_x1} { lappend pieces [list $notch_x1 $y0 $x1 $y1] }
    set middle_x0 [expr {max($x0, $notch_x0)}]
    set middle_x1 [expr {min($x1, $notch_x1)}]
    if {$y0 < $notch_y0} { lappend pieces [list $middle_x0 $y0 $middle_x1 $notch_y0] }
    if {$y1 > $notch_y1} { lappend pieces [list $middle_x0 $notch_y1 $middle_x1 $y1] }
    foreach piece $pieces {
      lappend kept "${indent}RECT  [join [lmap value $piece {lef_number $value}] { }] ;"
    }
  }

  # an obstruction layer left without a shape goes too
  set lines $kept
  set kept {}
  set section ""
  foreach line $lines next [lrange $lines 1 end] {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set section obs
    } elseif {$words eq "END"} {
      set section ""
    }
    if {$section eq "obs" && [string match "LAYER *" $words] && ![string match "*RECT *" $next]} {
      continue
    }
    lappend kept $line
  }

  set channel [open $file w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts [format "obstructions cut back from the notch: %d, notch %s to %s um" $cut \
    "([lef_number $notch_x0], [lef_number $notch_y0])" "([lef_number $notch_x1], [lef_number $notch_y1])"]
}

if {$::env(VIEW_CORNER) eq "slow"} {
  clear_notch $results/views/$level.lef
}
