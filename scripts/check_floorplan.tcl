set root [file normalize [file dirname [info script]]/..]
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

# a check whose body raises an error fails with that error
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    report $name 0 "cannot run: [lindex [split $result \n] 0]"
  } else {
    lassign $result ok detail
    report $name $ok $detail
  }
}

# targets of the specification
set target(viu_cluster) {
  utilization 53.0 utilization_tolerance 2.0 top_signal_layer M5 top_supply_layer M6
  sides {rf_* south req_* north dsp_* north coef_* north}
}
set target(viu_top) {
  channel 12.0 band_min 35.0 band_max 40.0 hub_density 60.0 notch_share 0.25
  top_signal_layer M7 mesh_layers {M8 M9}
  sides {quad_* west setup_* west clk west rst_n west scan_* west rf* south h* north}
}

# design and settings
if {![info exists ::env(FLOORPLAN_DEF)]} {
  report read 0 "FLOORPLAN_DEF names no placed DEF"
  finish
}
set def $::env(FLOORPLAN_DEF)
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
  if {[info exists ::env(FLOORPLAN_LEFS)]} {
    foreach file $::env(FLOORPLAN_LEFS) {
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
if {![info exists target($level)]} {
  report read 0 "$def holds $level, which has no floorplan targets"
  finish
}
array set goal $target($level)
set settings_file $root/flow/$level/settings.tcl
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
  set settings_file $::env(FLOORPLAN_SETTINGS)
}
namespace eval settings {}
if {[catch {namespace eval settings [list source $settings_file]} message]} {
  report read 0 "settings $settings_file: $message"
  finish
}
report read 1 "$level from $def with [file tail $settings_file]"

set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

proc setting {name} {
  if {![info exists ::settings::$name]} {
    error "the settings give no $name"
  }
  set ::settings::$name
}

proc points {polygon} {
  set vector [$polygon getPoints]
  set list {}
  for {set i 0} {$i < [$vector size]} {incr i} {
    set point [$vector get $i]
    lappend list [list [$point getX] [$point getY]]
  }
  if {[lindex $list 0] eq [lindex $list end]} {
    set list [lrange $list 0 end-1]
  }
  return $list
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc layer_index {name} {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# die outline and the notch that the bounding box less the die leaves
set die [points [$block getDieAreaPolygon]]
set die_box [box_of [$block getDieArea]]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set notch {}
if {[llength $die] == 6} {
  foreach point $die {
    lassign $point x y
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
      set inner $point
    }
  }
  foreach corner [list [list $die_x0 $die_y0] [list $die_x1 $die_y0] [list $die_x1 $die_y1] [list $die_x0 $die_y1]] {
    if {$corner ni $die} {
      set outer $corner
    }
  }
  if {[info exists inner] && [info exists outer]} {
    set notch [list [expr {min([lindex $inner 0], [lindex $outer 0])}] [expr {min([lindex $inner 1], [lindex $outer 1])}] \
      [expr {max([lindex $inner 0], [lindex $outer 0])}] [expr {max([lindex $inner 1], [lindex $outer 1])}]]
  }
}

# instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    lappend macros $inst
  } elseif {[string match CORE* $type]} {
    lappend cells $inst
  }
}
proc master_area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}
proc insts_of {master} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# edge of the die polygon that a pin box lies on: west, east, south, north, or
# notch for an edge that is not on the bounding box
proc pin_edge {box} {
  lassign $box x0 y0 x1 y1
  set count [llength $::die]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $::die $i] ax ay
    lassign [lindex $::die [expr {($i + 1) % $count}]] bx by
    if {$ax == $bx && ($x0 == $ax || $x1 == $ax) && $y0 >= min($ay, $by) && $y1 <= max($ay, $by)} {
      if {$ax == $::die_x0} {
        return west
      } elseif {$ax == $::die_x1} {
        return east
      }
      return notch
    }
    if {$ay == $by && ($y0 == $ay || $y1 == $ay) && $x0 >= min($ax, $bx) && $x1 <= max($ax, $bx)} {
      if {$ay == $::die_y0} {
        return south
      } elseif {$ay == $::die_y1} {
        return north
      }
      return notch
    }
  }
  return inside
}

proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [box_of $box]]
    }
  }
  return $boxes
}

# standard-cell area at the start of placement: cells from synthesis, scan flops
# and taps, without the buffers and ties that placement and repair added, and with
# the spare cells counted apart
if {$level eq "viu_cluster"} {
  check utilization {
    set setting [expr {100.0 * [setting utilization]}]
    set cell_area 0.0
    set spare_area 0.0
    foreach inst $cells {
      if {[string match spare* [$inst getName]]} {
        set spare_area [expr {$spare_area + [master_area $inst]}]
      } elseif {[$inst getSourceType] ne "TIMING"} {
        set cell_area [expr {$cell_area + [master_area $inst]}]
      }
    }
    # a DEF keeps no core area, so it is taken as the box of the rows and macros
    set boxes [concat [lmap row [$block getRows] {box_of [$row getBBox]}] [lmap inst $macros {box_of [$inst getBBox]}]]
    if {![llength $boxes]} {
      error "no rows"
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    foreach box $boxes {
      set x0 [expr {min($x0, [lindex $box 0])}]
      set y0 [expr {min($y0, [lindex $box 1])}]
      set x1 [expr {max($x1, [lindex $box 2])}]
      set y1 [expr {max($y1, [lindex $box 3])}]
    }
    set core [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    set macro_area 0.0
    foreach inst $macros {
      set macro_area [expr {$macro_area + [master_area $inst]}]
    }
    set measured [expr {100 * $cell_area / ($core - $macro_area)}]
    list [expr {abs($measured - $goal(utilization)) <= $goal(utilization_tolerance) && $setting == $goal(utilization)}] \
      [format "%.1f%% measured, %.1f%% set, target %.1f%% within %.1f points (%.0f um2 of cells in %.0f um2; spares %.0f um2 apart, %.1f%%)" \
        $measured $setting $goal(utilization) $goal(utilization_tolerance) $cell_area [expr {$core - $macro_area}] \
        $spare_area [expr {100 * $spare_area / ($core - $macro_area)}]]
  }
}

if {$level eq "viu_top"} {
  set clusters [insts_of viu_cluster]

  check channels {
    if {[llength $clusters] != 4} {
      error "found [llength $clusters] clusters"
    }
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $clusters]
    set widths {}
    set ok 1
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
      lappend widths [format %.3f $gap]
      if {$gap < 0 || $gap > $goal(channel) || [[$left getBBox] yMin] != [[$right getBBox] yMin]} {
        set ok 0
      }
      set channel [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$right getBBox] yMax]]
      foreach inst $cells {
        if {[[$inst getMaster] getType] eq "CORE" && [overlaps [box_of [$inst getBBox]] $channel]} {
          set ok 0
          lappend widths "[$inst getName] in the channel"
          break
        }
      }
    }
    list $ok "channels of [join $widths {, }] um between [join [lmap inst $row {$inst getName}] {, }], at most $goal(channel) um"
  }

  check band {
    if {$notch eq ""} {
      error "the die is not an L"
    }
    if {![llength $clusters]} {
      error "no clusters"
    }
    set top 0
    foreach inst $clusters {
      set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
    set band [um [expr {[lindex $notch 1] - $top}]]
    list [expr {$band >= $goal(band_min) && $band <= $goal(band_max)}] \
      [format "%.2f um from the clusters to the notch, %.0f to %.0f um" $band $goal(band_min) $goal(band_max)]
  }

  check notch {
    if {$notch eq ""} {
      error "the die has [llength $die] corners, not the six of an L"
    }
    set share [expr {double([lindex $notch 2] - [lindex $notch 0]) * ([lindex $notch 3] - [lindex $notch 1]) \
      / (double($die_x1 - $die_x0) * ($die_y1 - $die_y0))}]
    set intruders {}
    foreach inst [$block getInsts] {
      if {[overlaps [box_of [$inst getBBox]] $notch]} {
        lappend intruders "cell [$inst getName]"
      }
    }
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[overlaps [box_of $shape] $notch]} {
            lappend intruders "supply [$net getName]"
            break
          }
        }
      }
      set wire [$net getWire]
      if {$wire ne "NULL" && [overlaps [box_of [$wire getBBox]] $notch]} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
          if {$opcode == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
            if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $notch]} {
              lappend intruders "wire [$net getName]"
              break
            }
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach pin [pin_boxes $bterm] {
        set edge [pin_edge [lindex $pin 1]]
        if {$edge eq "notch" || [overlaps [lindex $pin 1] $notch]} {
          lappend intruders "pin [$bterm getName]"
        }
      }
    }
    set detail [format "notch %.3f x %.3f um at the northeast corner, %.3f of the bounding box" \
      [um [expr {[lindex $notch 2] - [lindex $notch 0]}]] [um [expr {[lindex $notch 3] - [lindex $notch 1]}]] $share]
    if {[llength $intruders]} {
      append detail ", holds [llength $intruders] objects: [join [lrange $intruders 0 4] {, }]"
    }
    list [expr {abs($share - $goal(notch_share)) < 0.005 && [lindex $notch 2] == $die_x1 && [lindex $notch 3] == $die_y1 \
      && ![llength $intruders]}] $detail
  }
}

# pin sides, from the settings and held to the targets
check pins {
  set sides {}
  foreach side {west east south north} {
    if {[info exists ::settings::${side}_pins]} {
      foreach pattern [setting ${side}_pins] {
        lappend sides $pattern $side
      }
    }
  }
  if {![llength $sides]} {
    error "the settings give no pin sides"
  }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set wanted {}
    foreach {pattern side} [concat $sides $goal(sides)] {
      if {[string match $pattern $name]} {
        lappend wanted $side
      }
    }
    set boxes [pin_boxes $bterm]
    if {![llength $boxes]} {
      lappend wrong "$name unplaced"
      continue
    }
    if {![llength $wanted]} {
      lappend wrong "$name has no side"
      continue
    }
    foreach pin $boxes {
      set edge [pin_edge [lindex $pin 1]]
      if {[llength [lsort -unique [concat $wanted $edge]]] != 1} {
        lappend wrong "$name on $edge, wanted [lindex $wanted 0]"
        break
      }
      if {$level eq "viu_top" && [regexp {^rf([0-9])_} $name -> index]} {
        set cluster [$block findInst u_cluster$index]
        lassign [lindex $pin 1] x0 y0 x1 y1
        if {$cluster eq "NULL" || $x0 < [[$cluster getBBox] xMin] || $x1 > [[$cluster getBBox] xMax]} {
          lappend wrong "$name not beneath u_cluster$index"
          break
        }
      }
      if {$level eq "viu_cluster" && [string match req_* $name]} {
        lassign [lindex $pin 1] x0 y0 x1 y1
        if {4 * ($x0 - $die_x0) < 3 * ($die_x1 - $die_x0)} {
          lappend wrong "$name outside the east quarter of the north edge"
          break
        }
      }
    }
  }
  list [expr {![llength $wrong]}] \
    "$count ports, [llength $wrong] on a wrong side[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : ""}]"
}

# SRAMs face the cells that take their read data with their pin edge; at the top the bank
# SRAMs face the hub and every cluster turns its loop pins to the middle of the row
proc pin_side {inst pattern} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || ![string match $pattern [$mterm getName]]} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {!$count} {
    error "[$inst getName] has no pins $pattern"
  }
  set box [$inst getBBox]
  expr {$sum / $count - ([$box xMin] + [$box xMax]) / 2.0}
}
proc logic_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] getType] ne "CORE"} continue
      set box [$cell getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "[$inst getName] drives no cells"
  }
  set box [$inst getBBox]
  expr {$sum / $count - ([$box xMin] + [$box xMax]) / 2.0}
}
check macros {
  set wrong {}
  set srams [insts_of fakeram7_64x256]
  if {![llength $srams]} {
    error "no SRAMs"
  }
  foreach inst $srams {
    if {[pin_side $inst *] * [logic_side $inst] <= 0} {
      lappend wrong "[$inst getName] ([$inst getOrient]) turns its pins away from its logic"
    }
  }
  set detail "[llength $srams] SRAMs"
  if {$level eq "viu_top"} {
    set hub_x 0.0
    set count 0
    foreach inst $cells {
      foreach module [setting hub_modules] {
        if {[string match $module.* [$inst getName]]} {
          set hub_x [expr {$hub_x + [[$inst getBBox] xMin]}]
          incr count
        }
      }
    }
    if {!$count} {
      error "no hub cells"
    }
    set hub_x [expr {$hub_x / $count}]
    foreach inst $srams {
      if {![string match u_bank* [$inst getName]]} continue
      set box [$inst getBBox]
      if {[pin_side $inst *] * ($hub_x - ([$box xMin] + [$box xMax]) / 2.0) <= 0} {
        lappend wrong "[$inst getName] turns its pins away from the hub"
      }
    }
    set middle [expr {($die_x0 + $die_x1) / 2.0}]
    foreach inst $clusters {
      set box [$inst getBBox]
      if {[pin_side $inst req_*] * ($middle - ([$box xMin] + [$box xMax]) / 2.0) <= 0} {
        lappend wrong "[$inst getName] ([$inst getOrient]) turns its loop pins away from the middle"
      }
    }
    append detail " and [llength $clusters] clusters"
  }
  list [expr {![llength $wrong]}] "$detail[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : " face their logic"}]"
}

if {$level eq "viu_top"} {
  check hub {
    set region ""
    foreach candidate [$block getRegions] {
      if {[$candidate getName] eq "hub"} {
        set region $candidate
      }
    }
    if {$region eq ""} {
      error "no hub region"
    }
    set area 0.0
    set cell_area 0.0
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [box_of $box]
      set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    foreach inst $cells {
      foreach box $boxes {
        if {[overlaps [box_of [$inst getBBox]] $box]} {
          set cell_area [expr {$cell_area + [master_area $inst]}]
          break
        }
      }
    }
    set density [expr {100 * $cell_area / $area}]
    lassign $notch corner_x corner_y
    set corner {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend corner [expr {hypot(max($x0 - $corner_x, 0, $corner_x - $x1), max($y0 - $corner_y, 0, $corner_y - $y1))}]
    }
    set corner [tcl::mathfunc::min {*}$corner]
    # The plan puts the hub at the inner corner of the L so that the loop to the far
    # clusters stays short (doc/spec.rst, Floorplan). The bound is the project's own:
    # 8 um, not 5, because the corner itself needs routing room. With the hub 3.24 um
    # from it, the routed repair's shorts and the router's markers of
    # three runs fell in one 4 x 4 um spot there; at 6.48 um the top routed clean,
    # with 65 ps more on the loop (runs/viu_top_route4.rst).
    set corner_max 8.0
    list [expr {$density <= $goal(hub_density) && [um $corner] <= $corner_max}] \
      [format "%.1f%% of %.0f um2 taken by cells, at most %.0f%%, %.2f um from the inner corner, at most %.1f" \
        $density $area $goal(hub_density) [um $corner] $corner_max]
  }
}

# scan chains from scan_in to scan_out, through flops or through the chains of a
# hardened block, each on one clock and never ending on a synchronizer's first stage
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unconnected
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    set inputs {}
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      if {[llength $inputs] != 1} {
        return "logic [$driver getName]"
      }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
  return "too deep"
}

# the scan inputs and the scan output port that a net reaches through buffers and
# inverters, which repair may have put on the chain
proc scan_next {net out} {
  set steps {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$out in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        lappend steps [list port $out NULL]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
        set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
        if {$pin eq "SI"} {
          lappend steps [list flop $inst [$inst findITerm QN]]
        } elseif {[regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
          lappend steps [list block $inst [$inst findITerm "scan_out\[$index\]"]]
        } elseif {[[$inst getMaster] getType] eq "CORE" && [llength $outputs] == 1 && [llength $inputs] == 1
                  && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend further [[lindex $outputs 0] getNet]
        }
      }
    }
    set nets $further
  }
  return $steps
}
check scan {
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
  if {![llength $ports]} {
    error "no scan inputs"
  }
  set problems {}
  set lengths {}
  array set on_chain {}
  foreach port $ports {
    set out [string map {scan_in scan_out} $port]
    set net [[$block findBTerm $port] getNet]
    set clocks {}
    set length 0
    set last ""
    set ended 0
    for {set step 0} {$net ne "NULL" && $step < 200000} {incr step} {
      set next [scan_next $net $out]
      if {[llength $next] != 1} {
        lappend problems "$port has [llength $next] ways on at [$net getName]"
        break
      }
      lassign [lindex $next 0] kind inst output
      if {$kind eq "port"} {
        set ended 1
        break
      }
      if {$kind eq "flop"} {
        incr length
        set on_chain([$inst getName]) 1
        set last [$inst getName]
        lappend clocks [clock_root [$inst findITerm CLK]]
      } elseif {$kind eq "block"} {
        incr length
        set last [$inst getName]
        lappend clocks [clock_root [$inst findITerm clk]]
      }
      set net [$output getNet]
    }
    set clocks [lsort -unique $clocks]
    if {!$ended} {
      lappend problems "$port does not reach $out"
    } elseif {!$length} {
      lappend problems "$port is empty"
    } elseif {[llength $clocks] != 1} {
      lappend problems "$port mixes [join $clocks {, }]"
    } elseif {[string match *stage1_q* $last]} {
      lappend problems "$port ends on $last"
    }
    lappend lengths "$length on [join $clocks /]"
  }
  set missing 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master] || ([string match SDF* $master] && ![info exists on_chain([$inst getName])])} {
      incr missing
    }
  }
  if {$missing} {
    lappend problems "$missing flops on no chain"
  }
  list [expr {![llength $problems]}] \
    "[llength $ports] chains ([join $lengths {, }])[expr {[llength $problems] ? ": [join [lrange $problems 0 4] {, }]" : ""}]"
}

# routing layers of the settings, pins, supply and signal wires
check layers {
  lassign [split [setting signal_layers] -] low high
  set top [layer_index $goal(top_signal_layer)]
  set problems {}
  if {[layer_index $high] > $top || [layer_index $low] < 1} {
    lappend problems "signal layers $low to $high"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [pin_boxes $bterm] {
      if {[layer_index [lindex $pin 0]] > $top} {
        lappend problems "pin [$bterm getName] on [lindex $pin 0]"
        break
      }
    }
  }
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL"} {
            dict set straps [[$shape getTechLayer] getName] 1
          }
        }
      }
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        if {[layer_index [[$decoder getLayer] getName]] > $top} {
          lappend problems "wire [$net getName] on [[$decoder getLayer] getName]"
          break
        }
      }
    }
  }
  set straps [lsort [dict keys $straps]]
  if {$level eq "viu_top"} {
    foreach layer $goal(mesh_layers) {
      if {$layer ni $straps} {
        lappend problems "no mesh on $layer"
      }
    }
    foreach layer $straps {
      if {$layer ni [setting supply_layers]} {
        lappend problems "supply on $layer"
      }
    }
  } else {
    foreach layer $straps {
      if {[layer_index $layer] > [layer_index $goal(top_supply_layer)]} {
        lappend problems "supply on $layer"
      }
    }
  }
  list [expr {![llength $problems]}] \
    "signals $low to $high, supply on [join $straps {, }][expr {[llength $problems] ? ": [join [lrange $problems 0 4] {, }]" : ""}]"
}

finish
