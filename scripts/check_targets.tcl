source [file join [file dirname [info script]] report.tcl]

# TOP NETLIST... -slvt PERCENT [-die DEF]
set top [lindex $argv 0]
set netlists {}
set die_def ""
set slvt_limit ""
for {set i 1} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  if {$word eq "-die"} {
    set die_def [lindex $argv [incr i]]
  } elseif {$word eq "-slvt"} {
    set slvt_limit [lindex $argv [incr i]]
  } else {
    lappend netlists $word
  }
}
if {$top eq "" || ![llength $netlists] || ![string is double -strict $slvt_limit]} {
  report 0 "usage: check_targets.tcl TOP NETLIST... -slvt PERCENT \[-die DEF\]"
  finish
}

source [file dirname [info script]]/read_netlist.tcl
if {[catch {read_netlists $netlists} message]} {
  report 0 "read: $message"
  finish
}
if {$top ni $modules} {
  report 0 "read: no module $top in [join $netlists {, }]"
  finish
}

# Cells of each level by threshold. Fill, decap and tap cells have no function and
# are left out, and so are macros and the instances of other levels.
proc count_cells {module} {
  set counts [dict create L 0 R 0 SL 0]
  set macros 0
  set physical 0
  set blocks {}
  foreach entry $::instances($module) {
    set type [lindex $entry 1]
    if {$type in $::modules} {
      lappend blocks $type
    } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} $type]} {
      incr physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $type -> flavor]} {
      dict incr counts $flavor
    } else {
      incr macros
    }
  }
  list $counts $macros $physical $blocks
}

set levels [list $top]
for {set i 0} {$i < [llength $levels]} {incr i} {
  lassign [count_cells [lindex $levels $i]] counts($i) macros($i) physical($i) blocks($i)
  foreach block [lsort -unique $blocks($i)] {
    if {$block ni $levels} {
      lappend levels $block
    }
  }
}

# whole block: each level as often as it is instanced
proc copies {module} {
  if {$module eq $::top} {
    return 1
  }
  set total 0
  foreach parent $::modules {
    foreach entry $::instances($parent) {
      if {[lindex $entry 1] eq $module} {
        incr total [copies $parent]
      }
    }
  }
  return $total
}

set all_cells 0
set all_slvt 0
for {set i 0} {$i < [llength $levels]} {incr i} {
  set level [lindex $levels $i]
  set cells [tcl::mathop::+ {*}[dict values $counts($i)]]
  set slvt [dict get $counts($i) SL]
  if {!$cells} {
    report 0 "slvt $level: no standard cells"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  report [expr {$share <= $slvt_limit}] [format "slvt %s: %d of %d cells (%.1f%%), LVT %d, RVT %d,\
    leaving out %d fill, decap and tap cells and %d macros, at most %s%%" $level $slvt $cells $share \
    [dict get $counts($i) L] [dict get $counts($i) R] $physical($i) $macros($i) $slvt_limit]
  set copies [copies $level]
  incr all_cells [expr {$copies * $cells}]
  incr all_slvt [expr {$copies * $slvt}]
}
if {[llength $levels] > 1 && $all_cells} {
  set share [expr {100.0 * $all_slvt / $all_cells}]
  report [expr {$share <= $slvt_limit}] [format "slvt whole block: %d of %d cells (%.1f%%), every copy counted,\
    at most %s%%" $all_slvt $all_cells $share $slvt_limit]
}

if {$die_def eq ""} {
  finish
}

# outline of the top, an L of the bounding box less a notch
proc die_outline {file} {
  set channel [open $file]
  set units ""
  set points {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} continue
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> text]} {
      foreach {- x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text] {
        lappend points [list $x $y]
      }
      break
    }
    if {[regexp {^\s*(COMPONENTS|PINS|NETS)\s} $line]} break
  }
  close $channel
  if {$units eq "" || ![llength $points]} {
    error "$file gives no UNITS or DIEAREA ahead of its components"
  }
  list $units $points
}

if {[catch {die_outline $die_def} result]} {
  report 0 "die: $result"
  finish
}
lassign $result units points
set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}]
set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
set area 0.0
set count [llength $points]
if {$count > 2} {
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    set area [expr {$area + double($x0) * $y1 - double($x1) * $y0}]
  }
  set area [expr {abs($area) / 2.0 / $units / $units}]
} else {
  set area [expr {$width * $height}]
}
set box [expr {$width * $height}]
report [expr {$count == 6}] [format "die: %s of %.0f um2, %.1f%% of its bounding box of %.3f x %.3f um (%.0f um2), from %s" \
  [expr {$count == 6 ? "L" : $count == 2 ? "rectangle" : "outline of $count corners"}] $area [expr {100.0 * $area / $box}] $width $height $box $die_def]
finish
