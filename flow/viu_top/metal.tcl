set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/viu_top/chains.tcl
source $flow_dir/viu_top/eco_edit.tcl
source $::env(METAL_POINTS)
set_routing_layers -signal $signal_layers -clock $clock_layers
release_loop_margin

# cells of the base, with places and masters, to show at the end that none changed
set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set hclk_flops [dict create]
foreach cell [all_registers -clock hclk -edge_triggered -cells] {
  dict set hclk_flops [get_full_name $cell] 1
}

# spare cells by master, nearest first
set used [dict create]
proc take_spare {patterns point {clock ""}} {
  lassign $point x y
  set best ""
  set distance 1e18
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![is_spare $inst] || [dict exists $::used $name]} continue
    set master [[$inst getMaster] getName]
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $master] ? 1 : [continue]}}]]} continue
    if {$clock eq "hclk" && ![dict exists $::hclk_flops $name]} continue
    if {$clock eq "clk" && [dict exists $::hclk_flops $name]} continue
    lassign [$inst getLocation] spare_x spare_y
    set length [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$length < $distance} {
      set best $inst
      set distance $length
    }
  }
  if {$best eq ""} {
    error "no spare $patterns left"
  }
  dict set ::used [$best getName] 1
  $best setDoNotTouch 0
  puts [format "%-16s %-20s %.1f um away" [$best getName] [[$best getMaster] getName] [expr {$distance / $::dbu}]]
  return $best
}

# The nearest free gate that can serve as a two-input AND, with the other pins left on
# the group's tie: AND2, AO21 (B low), OA21 (A2 low) or AO22 (B1, B2 low).
proc take_and {point} {
  set inst [take_spare {AND2* AO21* OA21* AO22*} $point]
  switch -glob [[$inst getMaster] getName] {
    AND2* {return [list $inst A B]}
    AO21* {return [list $inst A1 A2]}
    OA21* {return [list $inst A1 B]}
    AO22* {return [list $inst A1 A2]}
  }
  dict unset ::used [$inst getName]
  error "spare [$inst getName] cannot serve as AND"
}

# nets that gained or lost a pin, and the input pins that were connected anew
set changed [dict create]
set new_loads {}
proc attach {inst pin net} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $kept
  }
  $term connect $net
  dict set ::changed [$net getName] 1
  if {[$term isInputSignal]} {
    lappend ::new_loads $term
  }
}

# the output net of a spare, new if the output is open
proc output_net {inst} {
  set term [output_term $inst]
  if {[$term getNet] eq "NULL"} {
    $term connect [odb::dbNet_create $::block "metal_[$inst getName]"]
  }
  dict set ::changed [[$term getNet] getName] 1
  return [$term getNet]
}

proc place_of {inst} {
  $inst getLocation
}

# The net of a signal with the given polarity whose driver is nearest, from the points
# found on the base's netlist. A port's own net is left to its buffer.
proc signal_net {signal point {polarity 0}} {
  lassign $point x y
  set best ""
  set distance 1e18
  foreach entry [dict get $::metal_points $signal] {
    lassign $entry name inverted
    if {$inverted != $polarity} continue
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "signal $signal: net $name is not in the database"
    }
    if {[$net getBTermCount] > 0} continue
    set driver [net_driver $net]
    set length 0
    if {$driver ne "NULL"} {
      lassign [$driver getLocation] driver_x driver_y
      set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
    if {$length < $distance} {
      set best $net
      set distance $length
    }
  }
  if {$best eq ""} {
    error "signal $signal has no net of polarity $polarity"
  }
  return $best
}

# a register by name, whose brackets the database keeps escaped
proc flop {pattern} {
  set found [lmap inst [$::block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    error "$pattern: [llength $found] flops"
  }
  lindex $found 0
}

proc gate {pattern point pins_nets} {
  set inst [take_spare $pattern $point]
  foreach {pin net} $pins_nets {
    attach $inst $pin $net
  }
  output_net $inst
}

proc and_gate {point first second} {
  lassign [take_and $point] inst pin_a pin_b
  attach $inst $pin_a $first
  attach $inst $pin_b $second
  output_net $inst
}

# CTRL bit 1: the register, written in the data phase of a CTRL write, cleared by hresetn
set ahb [place_of [flop u_ahb.ctrl_q*]]
set control [take_spare SDFH* $ahb hclk]
set control_n [output_net $control]
set write [and_gate $ahb [signal_net fabric_write_index0 $ahb] [signal_net fabric_index1 $ahb 1]]
set write_one [and_gate $ahb $write [signal_net hwdata1 $ahb]]
set hold_one [gate NOR2* $ahb [list A $write B $control_n]]
set ctrl_value [gate OR2* $ahb [list A $write_one B $hold_one]]
attach $control D [gate OA21* $ahb [list A1 $write_one A2 $hold_one B [signal_net hresetn $ahb]]]

# Read data of a fabric access: bit 0 of ID falls and bit 1 rises (0x56495502), and a
# read of CTRL returns bit 1.
set read [and_gate $ahb [signal_net fabric_access $ahb] [signal_net fabric_update $ahb]]
set low_index [gate NOR2* $ahb [list A [signal_net haddr3 $ahb] B [signal_net haddr2 $ahb]]]
set id_read_n [gate NAND2* $ahb [list A $read B $low_index]]
set data0 [flop {u_ahb.hrdata_q?\[0?\]*}]
attach $data0 D [and_gate [place_of $data0] [[$data0 findITerm D] getNet] $id_read_n]
set data1 [flop {u_ahb.hrdata_q?\[1?\]*}]
set select_one [gate OA21* $ahb [list A1 [signal_net haddr2 $ahb 1] A2 $ctrl_value B [signal_net haddr3 $ahb 1]]]
set old_one [[$data1 findITerm D] getNet]
attach $data1 D [gate AO21* [place_of $data1] [list A1 $read A2 $select_one B $old_one]]

# Synchronizer into the core domain at the hub, so that the slow crossing wire is the
# long one and merge_disable stays local to the gates it drives. Each flop gives QN, so
# an inverter ahead of each stage keeps the true value in both.
set hub [place_of [flop {u_arbiter.pointer_q?\[0?\]*}]]
set stage1 [take_spare SDFH* $hub clk]
set stage2 [take_spare SDFH* $hub clk]
attach $stage1 D [gate INV* [place_of $stage1] [list A $control_n]]
attach $stage2 D [gate INV* [place_of $stage2] [list A [output_net $stage1]]]
set merge_enable [output_net $stage2]

# The merge: one bit compare of each pair of clusters is gated, so no two requests match.
foreach pair {01 02 03 12 13 23} {
  set compare ""
  foreach bit {0 1 4 5 6 7 2 3} {
    set entries [dict get $metal_points same_addr_${pair}_$bit]
    if {[llength $entries] == 1 && [lindex $entries 0 1] == 0} {
      set compare [$block findNet [lindex $entries 0 0]]
      break
    }
  }
  if {$compare eq ""} {
    error "no single compare net for clusters $pair"
  }
  set driver [net_driver $compare]
  set loads [signal_loads $compare]
  set gated [and_gate [place_of $driver] $compare $merge_enable]
  foreach term $loads {
    attach [$term getInst] [[$term getMTerm] getName] $gated
  }
  puts "clusters $pair: bit compare [$compare getName] gated, [llength $loads] loads"
}

# A new connection that reaches far from its driver, as to a spare flop of another
# group, goes through the spare buffer nearest the driver, one buffer a far load, where
# that buffer stands near the driver.
set reach [expr {round(60.0 * $dbu)}]
foreach term $new_loads {
  set net [$term getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [is_spare [$term getInst]] == 0 && [is_spare $driver] == 0} continue
  lassign [$driver getLocation] x y
  lassign [[$term getInst] getLocation] load_x load_y
  if {abs($load_x - $x) + abs($load_y - $y) <= $reach} continue
  set buffer [take_spare BUFx4* [list $x $y]]
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs($buffer_x - $x) + abs($buffer_y - $y) > $reach} {
    dict unset used [$buffer getName]
    continue
  }
  attach $buffer A $net
  attach [$term getInst] [[$term getMTerm] getName] [output_net $buffer]
  puts "net [$net getName]: [[$term getInst] getName]/[[$term getMTerm] getName] through [$buffer getName]"
}

# netlist before routing, for an early equivalence check
write_verilog $results/metal_netlist.v

# Only the changed nets lose their wires. No cell is added, moved or resized, so the
# base layers stay as they are.
global_route -start_incremental
set unrouted 0
dict for {name _} $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "nets changed: [dict size $changed], unrouted: $unrouted"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/reports/metal_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
if {[file size $results/reports/metal_drc.rpt] > 0} {
  detailed_route -output_drc $results/reports/metal_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
}
set knot_report $results/reports/metal_drc.rpt
if {[file size $knot_report] > 0} {
  source $flow_dir/viu_top/pin_knots.tcl
}

# the base's cells, untouched
set differ 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base $name] || [dict get $base $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr differ
  }
}
if {$differ || [llength [$block getInsts]] != [dict size $base]} {
  error "cells added, moved or resized: $differ"
}
puts "spares used: [dict size $used]"

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# timing from the written SPEF, read for each corner as sign-off does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}
report_stage 6_final
report_loop 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
