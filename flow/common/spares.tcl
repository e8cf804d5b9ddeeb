# Spare cells for metal-only changes. Each group holds the gates and scan flops of
# $spare_group around one tie cell, which holds every gate input and flop D low. The
# flops take the clock of the registers around them and scan_en, and are spliced into
# the chains beside their nearest flop. Groups are placed from the timing-driven
# placement, on a grid over the placed logic and, more densely, at the registers of
# $spare_focus, but never within $spare_clearance of a cell on the paths that
# $spare_clear_paths names, nor of another group.

# The database escapes the brackets in flattened names and the timer does not, so
# registers are looked up by their names without the escapes.
proc spare_key {name} {
  string map {\\ {}} $name
}

# standard cells that carry logic: no macros, taps, fill or decap
proc spare_logic_master {master} {
  expr {![$master isBlock] && [string match CORE* [$master getType]] &&
    [$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match DECAP* [$master getName]]}
}

# centroid of the placed standard cells that match a pattern, or of all in a box
proc spare_centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  set weight 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set sum_x [expr {$sum_x + $area * ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + $area * ([$box yMin] + [$box yMax]) / 2.0}]
    set weight [expr {$weight + $area}]
  }
  if {$weight == 0.0} {
    return {}
  }
  list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]
}

# clock port of the registers that a set of flops mostly sits on
proc spare_clock {flops clocks} {
  set best [lindex $clocks 0]
  set most -1
  foreach clock $clocks {
    set count 0
    foreach inst $flops {
      set name [spare_key [$inst getName]]
      if {[dict exists $::spare_flop_clock $name] && [dict get $::spare_flop_clock $name] eq $clock} {
        incr count
      }
    }
    if {$count > $most} {
      set best $clock
      set most $count
    }
  }
  return $best
}

# one group at a point, in the hub region if the point lies inside it
proc spare_group_create {index point clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [format "spare%02d" $index]
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$::spare_vt] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $low
  set cells [list $tie]
  foreach {kind master count} $::spare_group {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_$::spare_vt] ${name}_${kind}_$i]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK {$iterm connect [[$block findBTerm $clock] getNet]}
          SE {$iterm connect [[$block findBTerm scan_en] getNet]}
          SI {}
          default {$iterm connect $low}
        }
      }
      lappend cells $inst
    }
  }
  set region NULL
  foreach candidate [$block getRegions] {
    foreach box [$candidate getBoundaries] {
      if {[lindex $point 0] > [$box xMin] && [lindex $point 0] < [$box xMax] &&
          [lindex $point 1] > [$box yMin] && [lindex $point 1] < [$box yMax]} {
        set region $candidate
      }
    }
  }
  foreach inst $cells {
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    if {$region ne "NULL"} {
      $region addInst $inst
    }
  }
  return $cells
}

# cells on the paths that a spare group must keep clear of, each pair of pin patterns
# giving the fanout of the first and the fanin of the second, either of them empty
proc spare_clear_cells {} {
  set names {}
  foreach {from to} $::spare_clear_paths {
    set cells {}
    if {$from ne {}} {
      set cells [lmap cell [get_fanout -from [spare_pins $from] -flat -only_cells] {get_full_name $cell}]
    }
    if {$to ne {}} {
      set fanin [lmap cell [get_fanin -to [spare_pins $to] -flat -only_cells] {get_full_name $cell}]
      if {$from eq {}} {
        set cells $fanin
      } else {
        set kept {}
        foreach name $fanin {
          dict set kept $name 1
        }
        set cells [lmap name $cells {expr {[dict exists $kept $name] ? $name : [continue]}}]
      }
    }
    foreach name $cells {
      dict set names $name 1
    }
  }
  dict keys $names
}

# ports or instance pins by pattern
proc spare_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    if {[string first / $pattern] >= 0} {
      lappend pins {*}[get_pins $pattern]
    } else {
      lappend pins {*}[get_ports $pattern]
    }
  }
  if {![llength $pins]} {
    error "spare clearance: no pin matches $patterns"
  }
  return $pins
}

# Points taken by the cells to keep clear of and by the groups so far, in buckets of
# the clearance, and the rows' spans, so that a point can be judged free and legal.
proc spare_map_init {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ::spare_step [expr {round($::spare_clearance * $dbu)}]
  set ::spare_taken {}
  set count 0
  foreach name [spare_clear_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    spare_take [spare_centroid [list $inst]]
    incr count
  }
  set ::spare_rows {}
  set rows [$block getRows]
  set ::spare_row_height [[[lindex $rows 0] getBBox] getDY]
  set ::spare_row_base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  foreach row $rows {
    set box [$row getBBox]
    dict lappend ::spare_rows [expr {([$box yMin] - $::spare_row_base) / $::spare_row_height}] [list [$box xMin] [$box xMax]]
  }
  set ::spare_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::spare_macros [list [expr {[$box xMin] - $::spare_step}] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts "spares keep [format %.1f $::spare_clearance] um clear of $count cells on the named paths"
}

proc spare_take {point} {
  lassign $point x y
  dict lappend ::spare_taken [list [expr {$x / $::spare_step}] [expr {$y / $::spare_step}]] $point
}

proc spare_free {point} {
  lassign $point x y
  set column [expr {$x / $::spare_step}]
  set line [expr {$y / $::spare_step}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$line + $dy}]]
      if {![dict exists $::spare_taken $key]} continue
      foreach other [dict get $::spare_taken $key] {
        if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) < $::spare_step} {
          return 0
        }
      }
    }
  }
  return 1
}

# a point on a row, with room for a group to the east
proc spare_on_row {point} {
  lassign $point x y
  set key [expr {($y - $::spare_row_base) / $::spare_row_height}]
  if {$y < $::spare_row_base || ![dict exists $::spare_rows $key]} {
    return 0
  }
  foreach box $::spare_macros {
    lassign $box left bottom right top
    if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
      return 0
    }
  }
  foreach span [dict get $::spare_rows $key] {
    lassign $span left right
    if {$x >= $left && $x + $::spare_step < $right} {
      return 1
    }
  }
  return 0
}

# The nearest free point on a row to a centre, from a given radius outward, taken
# for the group. Rings step by a quarter of the clearance.
proc spare_clear_point {centre radius} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {$::spare_step / 4.0}]
  set start [expr {round($radius * $dbu)}]
  for {set ring 0} {$ring < 400} {incr ring} {
    set r [expr {$start + $ring * $step}]
    set count [expr {$r < $step ? 1 : int(ceil(2 * 3.14159265 * $r / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      set angle [expr {2 * 3.14159265 * $i / $count}]
      set point [list [expr {[lindex $centre 0] + round($r * cos($angle))}] [expr {[lindex $centre 1] + round($r * sin($angle))}]]
      if {[spare_free $point] && [spare_on_row $point]} {
        spare_take $point
        return $point
      }
    }
  }
  return {}
}

proc spare_insert {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  spare_map_init

  # clock of every register, by clock port
  set ::spare_flop_clock {}
  set clocks {}
  foreach clock $::spare_clocks {
    lappend clocks $clock
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      dict set ::spare_flop_clock [spare_key [get_full_name $cell]] $clock
    }
  }

  # placed standard cells by grid bin
  set pitch [expr {round($::spare_pitch * $dbu)}]
  set core [$block getCoreArea]
  set bins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![spare_logic_master $master] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
    dict lappend bins $key $inst
  }

  # one group on every bin whose cells fill the given share of it
  set index 0
  set groups {}
  foreach key [lsort -dictionary [dict keys $bins]] {
    set insts [dict get $bins $key]
    set area 0.0
    set flops {}
    foreach inst $insts {
      set box [$inst getBBox]
      set area [expr {$area + double([$box getDX]) * [$box getDY]}]
      if {[dict exists $::spare_flop_clock [spare_key [$inst getName]]]} {
        lappend flops $inst
      }
    }
    if {$area < $::spare_bin_fill * $pitch * $pitch} continue
    set point [spare_clear_point [spare_centroid $insts] 0]
    if {$point eq {}} continue
    lappend groups [spare_group_create $index $point [spare_clock $flops $clocks]]
    incr index
  }
  set grid_groups $index

  # more groups at the registers of each focus, on a ring around their centroid
  foreach {title patterns count} $::spare_focus {
    set flops {}
    foreach pattern $patterns {
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [dict exists $::spare_flop_clock [spare_key [$inst getName]]]} {
          lappend flops $inst
        }
      }
    }
    set centre [spare_centroid $flops]
    if {$centre eq {}} {
      error "spare focus $title matches no register"
    }
    set distances {}
    for {set i 0} {$i < $count} {incr i} {
      set point [spare_clear_point $centre $::spare_focus_radius]
      if {$point eq {}} {
        error "spare focus $title: no clear point near its registers"
      }
      lappend groups [spare_group_create $index $point [spare_clock $flops $clocks]]
      lappend distances [format %.1f [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]) / $dbu}]]
      incr index
    }
    puts "spare focus $title: $count groups at [join $distances {, }] um from its registers' centroid\
      [format {(%.1f %.1f)} {*}[lmap value $centre {expr {double($value) / $dbu}}]] um"
  }

  # Gates and tie cells are dont_touch so that no repair sizes, buffers or removes
  # them. The flops stay free, because the tree builder refuses dont_touch sinks.
  set cells 0
  set area 0.0
  foreach group $groups {
    foreach inst $group {
      incr cells
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[string match spare*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  global_connect
  puts [format "spares: %d groups (%d on the grid), %d cells, %.1f um2" [llength $groups] $grid_groups $cells $area]
}

# Spares are legalized with everything else, then fixed where they landed, so that
# later placement, the tree and repair leave them in place.
proc spare_fix {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# count and share of the placed standard-cell area
proc spare_report {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spare_cells 0
  set spare_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![spare_logic_master $master]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare* [$inst getName]]} {
      incr spare_cells
      set spare_area [expr {$spare_area + $area}]
    }
  }
  puts [format "spares: %d cells, %.1f um2, %.2f%% of the placed cell area (%.1f um2)" \
    $spare_cells $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
}

# Each spare flop joins the chain beside the nearest stitched flop of its clock, between
# that flop and the next one, so that no chain end and no chain's clock changes.
proc spare_splice {} {
  set block [ord::get_db_block]
  set port_clock {}
  foreach clock $::spare_clocks {
    dict set port_clock [[[$block findBTerm $clock] getNet] getName] $clock
  }

  # stitched flops by clock, with the SI pin that follows each
  set stitched {}
  foreach inst [$block getInsts] {
    set name [spare_key [$inst getName]]
    if {[string match spare* $name] || ![dict exists $::spare_flop_clock $name]} continue
    set scan_out [$inst findITerm QN]
    if {$scan_out eq "NULL" || [$inst findITerm SI] eq "NULL" || [$scan_out getNet] eq "NULL"} continue
    foreach iterm [[$scan_out getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        dict lappend stitched [dict get $::spare_flop_clock $name] [list $inst $iterm]
      }
    }
  }

  set spliced 0
  foreach spare [$block getInsts] {
    if {![string match spare*_flop_* [$spare getName]]} continue
    set clock [dict get $port_clock [[[$spare findITerm CLK] getNet] getName]]
    lassign [$spare getLocation] x y
    set best {}
    set nearest {}
    foreach entry [dict get $stitched $clock] {
      lassign [[lindex $entry 0] getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
        set best $entry
      }
    }
    lassign $best flop next_si
    set net [[$flop findITerm QN] getNet]
    [$spare findITerm SI] connect $net
    set spare_net [odb::dbNet_create $block "[$spare getName]_scan"]
    [$spare findITerm QN] connect $spare_net
    $next_si disconnect
    $next_si connect $spare_net

    # the spare now stands before the flop's old successor
    set entries [dict get $stitched $clock]
    set index [lsearch -exact $entries $best]
    dict set stitched $clock [lreplace $entries $index $index [list $flop [$spare findITerm SI]] [list $spare $next_si]]
    incr spliced
  }
  puts "spare flops spliced into the chains: $spliced"
}
