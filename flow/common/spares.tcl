# Spare cells for metal-only changes. Each group holds the gates and scan flops of
# $spare_group around one tie cell, which holds every gate input and flop D low. The
# flops take the clock of the registers around them and scan_en, and the chains are
# stitched through them with the rest. Groups sit on a grid over the placed logic and,
# more densely, at the registers of $spare_focus.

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
      if {[dict exists $::spare_flop_clock [$inst getName]] && [dict get $::spare_flop_clock [$inst getName]] eq $clock} {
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

proc spare_insert {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # clock of every register, by clock port
  set ::spare_flop_clock {}
  set clocks {}
  foreach clock $::spare_clocks {
    lappend clocks $clock
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      dict set ::spare_flop_clock [get_full_name $cell] $clock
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
      if {[dict exists $::spare_flop_clock [$inst getName]]} {
        lappend flops $inst
      }
    }
    if {$area < $::spare_bin_fill * $pitch * $pitch} continue
    lappend groups [spare_group_create $index [spare_centroid $insts] [spare_clock $flops $clocks]]
    incr index
  }
  set grid_groups $index

  # more groups at the registers of each focus, on a ring around their centroid
  foreach {title patterns count} $::spare_focus {
    set flops {}
    foreach pattern $patterns {
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [dict exists $::spare_flop_clock [$inst getName]]} {
          lappend flops $inst
        }
      }
    }
    set centre [spare_centroid $flops]
    if {$centre eq {}} {
      error "spare focus $title matches no register"
    }
    set radius [expr {round($::spare_focus_radius * $dbu)}]
    for {set i 0} {$i < $count} {incr i} {
      set angle [expr {2 * 3.14159265 * $i / $count}]
      set point [list [expr {[lindex $centre 0] + round($radius * cos($angle))}] \
        [expr {[lindex $centre 1] + round($radius * sin($angle))}]]
      lappend groups [spare_group_create $index $point [spare_clock $flops $clocks]]
      incr index
    }
    puts "spare focus $title: $count groups at [format {%.1f %.1f} {*}[lmap value $centre {expr {double($value) / $dbu}}]] um"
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
