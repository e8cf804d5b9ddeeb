set root [file normalize [file dirname [info script]]/..]
source $root/flow/common/pins.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set passed 0
set failed 0

proc report {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

# design
if {![info exists ::env(PIN_DEF)]} {
  report read 0 "PIN_DEF names no DEF"
  finish
}
set def $::env(PIN_DEF)
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  if {[info exists ::env(PIN_LEFS)]} {
    foreach file $::env(PIN_LEFS) {
      read_lef $file
    }
  }
  read_def $def
} message]} {
  report read 0 "$def: $message"
  finish
}
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# The committed file is read with a place_pin of its own, which records each pin's
# shape instead of placing it.
set file $root/flow/$level/pins.tcl
if {[info exists ::env(PIN_FILE)]} {
  set file $::env(PIN_FILE)
}
namespace eval committed {
  variable pin_die {}
  variable edge_pins
  variable shapes {}
  proc place_pin {args} {
    variable shapes
    foreach {option value} [lsearch -all -inline -not -exact $args -placed_status] {
      set given($option) $value
    }
    set dbu $::dbu
    lassign [lmap value $given(-location) {expr {round($value * $dbu)}}] x y
    lassign [lmap value $given(-pin_size) {expr {round($value * $dbu)}}] width height
    dict set shapes $given(-pin_name) [list [list $given(-layer) [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
      [expr {$x + $width / 2}] [expr {$y + $height / 2}]]]
  }
}
if {[catch {namespace eval committed [list source $file]} message]} {
  report read 0 "$file: $message"
  finish
}
set relative [string map [list $root/ {}] [file normalize $file]]
report read 1 "$level from $def against $relative"

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc describe {shapes} {
  if {![llength $shapes]} {
    return "no shape"
  }
  join [lmap shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    format "%s at (%s %s) %s x %s um" $layer [microns [expr {($x0 + $x1) / 2.0}]] [microns [expr {($y0 + $y1) / 2.0}]] \
      [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]
  }] " and "
}

# die
proc corners {points} {
  join [lmap point $points {format "(%s %s)" [microns [lindex $point 0]] [microns [lindex $point 1]]}]
}
set die [die_points $block]
set wanted [lmap point $committed::pin_die {lmap value $point {expr {round($value * $dbu)}}}]
if {[lsort $die] eq [lsort $wanted]} {
  report die 1 "corners [corners $die] um as in the file"
} else {
  report die 0 "corners [corners $die] um, where the file has [corners $wanted]"
}

# Every signal pin's layer and shape, which holds its place and orientation, against
# the file. Pins that differ are listed in full before the summary.
set expected $committed::shapes
set differ {}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr count
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict exists $expected $name]} {
    lappend differ $name
    puts "  $name: [describe $shapes], not in the file"
    continue
  }
  if {[lsort $shapes] ne [dict get $expected $name]} {
    lappend differ $name
    puts "  $name: [describe $shapes], where the file has [describe [dict get $expected $name]]"
  }
  dict unset expected $name
}
foreach name [dict keys $expected] {
  lappend differ $name
  puts "  $name: no port of $level, where the file has [describe [dict get $expected $name]]"
}
report pins [expr {![llength $differ]}] \
  "[llength $differ] of $count ports differ from the file[expr {[llength $differ] ? ": [join [lrange $differ 0 9] {, }]" : ""}]"

finish
