# Distances of a level's focus spare groups from the registers that they serve, in a
# routed DEF. The focus groups are the last groups that the flow made, in the order of
# $spare_focus in the level's settings, after the groups of the grid. For each group:
# the distance from the middle of its cells to its registers' centroid and to the
# nearest of its registers, and how many of its registers lie within 20 um.
#
# SPARE_DEF       the routed DEF
# SPARE_SETTINGS  the level's flow settings, which give $spare_focus
# SPARE_LEFS      LEFs beyond the platform's (the cluster's abstract at the top)
#
# It stops with an error where a focus has no register or no group, or where the groups
# are fewer than the focus groups.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
if {[info exists ::env(SPARE_LEFS)]} {
  foreach file $::env(SPARE_LEFS) {
    read_lef $file
  }
}
read_def $::env(SPARE_DEF)

# the settings are plain assignments: read them in an interpreter of their own
set settings [interp create -safe]
set channel [open $::env(SPARE_SETTINGS)]
$settings eval [read $channel]
close $channel
set focus [$settings eval {set spare_focus}]
interp delete $settings

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cells of each group by its index, and every flop (ASAP7's DFF* and SDF* cells) by its
# name without escapes
set members [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
  set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
  if {[regexp {^spare(\d+)_} $name -> index]} {
    dict lappend members [scan $index %d] [list $x $y]
  } elseif {[regexp {DFF|^SDF} [$master getName]]} {
    lappend registers [list $name $x $y]
  }
}

proc middle {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

set wanted 0
foreach {title patterns count} $focus {
  incr wanted $count
}
set groups [lsort -integer [dict keys $members]]
if {[llength $groups] < $wanted} {
  error "[llength $groups] spare groups, fewer than the $wanted focus groups"
}
set next [expr {[llength $groups] - $wanted}]

puts [format "%-18s %-8s %6s %18s %10s %10s %10s" focus group cells "group at (um)" centroid nearest "within 20"]
foreach {title patterns count} $focus {
  set own {}
  foreach register $registers {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $register 0]]} {
        lappend own $register
        break
      }
    }
  }
  if {$own eq {}} {
    error "focus $title matches no register"
  }
  set centre [middle [lmap register $own {lrange $register 1 2}]]
  for {set i 0} {$i < $count} {incr i} {
    set index [lindex $groups $next]
    incr next
    set cells [dict get $members $index]
    lassign [middle $cells] gx gy
    set nearest ""
    set best 1e30
    set within 0
    foreach register $own {
      lassign $register name x y
      set distance [expr {hypot($x - $gx, $y - $gy)}]
      if {$distance < $best} {
        set best $distance
        set nearest $name
      }
      if {$distance <= 20.0} {
        incr within
      }
    }
    puts [format "%-18s %-8s %6d %18s %10.1f %10.1f %10s  nearest %s, %d registers" $title \
      [format spare%02d $index] [llength $cells] [format "(%.1f %.1f)" $gx $gy] \
      [expr {hypot([lindex $centre 0] - $gx, [lindex $centre 1] - $gy)}] $best $within $nearest [llength $own]]
  }
}
