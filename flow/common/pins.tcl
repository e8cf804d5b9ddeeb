# corners of the die in database units, without the closing point
proc die_points {block} {
  set points [[$block getDieAreaPolygon] getPoints]
  # openroad returns a vector object where the router returns a list of pairs
  if {[llength $points] == 1} {
    set vector $points
    set points {}
    for {set i 0} {$i < [$vector size]} {incr i} {
      set point [$vector get $i]
      lappend points [list [$point getX] [$point getY]]
    }
  }
  if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
  }
  return $points
}

# edges of the die as {name x0 y0 x1 y1}, named by the side of the bounding box that
# they lie on, or notch
proc die_edges {block} {
  set points [die_points $block]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set south [tcl::mathfunc::min {*}$ys]
  set north [tcl::mathfunc::max {*}$ys]
  set edges {}
  foreach from $points to [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $from x0 y0
    lassign $to x1 y1
    if {$x0 == $x1} {
      set name [expr {$x0 == $west ? "west" : $x0 == $east ? "east" : "notch"}]
    } else {
      set name [expr {$y0 == $south ? "south" : $y0 == $north ? "north" : "notch"}]
    }
    lappend edges [list $name [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  }
  return $edges
}

# names of the edges that hold a pin box, with one side of it on the edge
proc pin_edges {edges box} {
  lassign $box x0 y0 x1 y1
  set names {}
  foreach edge $edges {
    lassign $edge name edge_x0 edge_y0 edge_x1 edge_y1
    if {$edge_x0 == $edge_x1 && $edge_x0 in [list $x0 $x1] && $y0 >= $edge_y0 && $y1 <= $edge_y1} {
      lappend names $name
    } elseif {$edge_y0 == $edge_y1 && $edge_y0 in [list $y0 $y1] && $x0 >= $edge_x0 && $x1 <= $edge_x1} {
      lappend names $name
    }
  }
  return $names
}

# Pins of a level from its committed file, which also gives the die and each pin's
# edge. The floorplan stops where its die is not the file's, where a pin lies off
# its edge, or where a port has no place in the file.
proc place_committed_pins {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  source $file

  set die [lsort [die_points $block]]
  set wanted [lsort [lmap point $pin_die {lmap value $point {expr {round($value * $dbu)}}}]]
  if {$die ne $wanted} {
    error "the die has the corners $die, where $file has $wanted (database units)"
  }

  set edges [die_edges $block]
  set off {}
  set placed {}
  foreach edge [array names edge_pins] {
    foreach name $edge_pins($edge) {
      dict set placed $name 1
      foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
          if {$edge ni [pin_edges $edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            lappend off "$name off the $edge edge"
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
      lappend off "[$bterm getName] not in the file"
    }
  }
  if {[llength $off]} {
    error "pins differ from $file: [join [lrange $off 0 9] {, }]"
  }
  puts "pins: [dict size $placed] from [file tail [file dirname $file]]/[file tail $file],\
    [join [lmap edge [lsort [array names edge_pins]] {format "%d %s" [llength $edge_pins($edge)] $edge}] {, }]"
}
