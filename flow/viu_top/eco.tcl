set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/viu_top/chains.tcl
source $flow_dir/viu_top/eco_edit.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the loop needs no reserve in this revision, only a met cycle
release_loop_margin

# cells of the base revision, with their places and placement states
set base [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# The changed logic comes in from the netlist of this revision, which has the base's
# scan flops and chains, so that only the arbiter's new logic differs. Cells that
# still serve keep their places and wires (TAKE_NETLIST).
remove_fillers
derate_corner_routing
global_route -start_incremental
source $::env(TAKE_NETLIST)
read_constraints
add_flow_constraints
release_loop_margin

proc added_insts {} {
  lmap inst [$::block getInsts] {expr {[dict exists $::base [$inst getName]] ? [continue] : $inst}}
}

proc added_names {} {
  lmap inst [added_insts] {$inst getName}
}

# new logic in fewer cells
puts "cells brought in: [llength [added_insts]]"
puts "inverters folded: [fold_inverters [added_names]]"
puts "tie cells shared: [share_ties [added_names] $base]"

# new flops: scan twins, in the order of their place
puts "new scan flops: [scan_swap scan_en]"
set flops [lmap inst [added_insts] {expr {[$inst findITerm SI] ne "NULL" ? $inst : [continue]}}]
set flops [scan_order $flops 2]

# a leaf of the clk tree that no clock gate stands above
proc free_running {leaf} {
  set net $leaf
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getBTermCount] > 0} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [pass_cell $driver] eq ""} {
      return 0
    }
    set net [[lindex [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
  }
  return 0
}

# Each new flop joins the free-running clock leaf of the nearest flop of the base
# revision, at most two a leaf, so that no leaf of the frozen tree gains more than the
# spare fanout that the base revision keeps.
set base_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [dict exists $base [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend base_flops $inst
  }
}
set free_leaves [dict create]
set joined [dict create]
foreach flop $flops {
  lassign [$flop getLocation] x y
  set nearest {}
  foreach inst $base_flops {
    lassign [$inst getLocation] bx by
    lappend nearest [list [expr {abs($bx - $x) + abs($by - $y)}] $inst]
  }
  set nearest [lsort -integer -index 0 $nearest]
  foreach entry $nearest {
    set leaf [[[lindex $entry 1] findITerm CLK] getNet]
    if {![dict exists $free_leaves [$leaf getName]]} {
      dict set free_leaves [$leaf getName] [free_running $leaf]
    }
    if {![dict get $free_leaves [$leaf getName]]} continue
    if {![dict exists $joined [$leaf getName]] || [dict get $joined [$leaf getName]] < 2} {
      break
    }
  }
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  dict incr joined [$leaf getName]

  # the scan enable of the nearest flop, a leaf of the enable's buffer tree
  set enable [[[lindex $nearest 0 1] findITerm SE] getNet]
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect $enable
  puts "[$flop getName]: clock leaf [$leaf getName], scan enable [$enable getName]"
}

# The new flops go into the top chain next to the arbiter, ahead of the arbiter flop
# nearest to them.
set x 0
set y 0
foreach flop $flops {
  lassign [$flop getLocation] fx fy
  incr x $fx
  incr y $fy
}
set x [expr {$x / [llength $flops]}]
set y [expr {$y / [llength $flops]}]
set nearest {}
foreach inst $base_flops {
  if {![string match u_arbiter.* [$inst getName]]} continue
  lassign [$inst getLocation] bx by
  lappend nearest [list [expr {abs($bx - $x) + abs($by - $y)}] $inst]
}
set after [lindex [lsort -integer -index 0 $nearest] 0 1]
set head [[$after findITerm SI] getNet]
puts "chain insertion: [restitch $head [$after findITerm SI] $flops] flops ahead of [$after getName]"

# Only new and changed cells move: the base's others are locked while the placer
# legalizes, and nets whose pins changed or moved lose their wires.
proc unchanged {inst} {
  set name [$inst getName]
  expr {[dict exists $::base $name] && [lindex [dict get $::base $name] 2] eq [[$inst getMaster] getName]
    && [lindex [dict get $::base $name] 0] eq [$inst getLocation]}
}

proc legalize_changed {} {
  set statuses [dict create]
  foreach inst [$::block getInsts] {
    if {[unchanged $inst]} {
      dict set statuses [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$::block findInst $name] setPlacementStatus $status
  }
  check_placement
}

proc unroute_changed {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[unchanged $inst]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}

legalize_changed
puts "nets unrouted: [unroute_changed]"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_global_route
report_loop eco_global_route

# Setup repair on the paths through the new cells alone, by sizing and rebuilding their
# gates: the rest of the design, the clock tree and the loop's shared segment stay as
# the base has them. Buffers would spend the budget of added cells.
set cone [path_cells [get_cells [added_names]] 20]
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend clock_cells [[$term getInst] getName]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
set kept {}
set open 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE"} continue
  if {[lsearch -exact -sorted $cone $name] < 0 || [lsearch -exact -sorted $clock_cells $name] >= 0} {
    lappend kept $name
  } else {
    incr open
  }
}
set_dont_touch [get_cells $kept]
puts "cells open to repair: $open"

global_route -start_incremental
repair_timing -setup -skip_buffering -skip_gate_cloning
unset_dont_touch [get_cells $kept]
puts "inverters folded: [fold_inverters [added_names]]"
puts "tie cells shared: [share_ties [added_names] $base]"
set_dont_touch [get_cells [lmap name $kept {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]]
legalize_changed
puts "nets unrouted: [unroute_changed]"
global_route -end_incremental
estimate_parasitics -global_routing
report_stage eco_repair
report_loop eco_repair

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/reports/eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
set knot_report $results/reports/eco_drc.rpt
if {[file size $knot_report] > 0} {
  source $flow_dir/viu_top/pin_knots.tcl
}

# the routed repair, bounded as above (ECO_ROUTED_REPAIR)
source $::env(ECO_ROUTED_REPAIR)
unset_dont_touch [get_cells [lmap name $kept {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]]
foreach inst [$block getInsts] {
  if {[is_spare $inst] && [$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
filler_placement $fill_masters
global_connect
check_placement

set moved 0
set added 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} continue
  if {![dict exists $base [$inst getName]]} {
    incr added
  } elseif {[$inst getLocation] ne [lindex [dict get $base [$inst getName]] 0]} {
    incr moved
  }
}
puts "cells added $added, moved $moved, against the base revision"

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}
report_stage 6_final
report_loop 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
