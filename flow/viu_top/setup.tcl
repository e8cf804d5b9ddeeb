# cluster views
set block_lefs [list $::env(CLUSTER_LEF)]
set block_libs [dict create slow [list $::env(CLUSTER_LIB_SLOW)]]
if {[info exists ::env(CLUSTER_LIB_FAST)]} {
  dict set block_libs fast [list $::env(CLUSTER_LIB_FAST)]
}

source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/viu_top/settings.tcl

# Flow-only timing. The flow frees scan_en, which sign-off holds at 0 in func and
# times in shift alone, so that hold is repaired on the shift paths through SI and on
# its own paths into SE pins, cluster pins and clock gates; its setup, with 4 ns in
# shift, needs no repair and stays untimed at the functional period. The grant pins are timed
# against a period shortened by the loop margin, which the base revision keeps for
# the later change to the arbiter; hold repair then also keeps off the loop.
proc add_flow_constraints {} {
  if {[info exists ::keep_case_analysis]} return
  set_false_path -setup -from [get_ports scan_en]
  reserve_loop_margin
}

proc reserve_loop_margin {{margin ""}} {
  if {$margin eq ""} {
    set margin $::loop_margin
  }
  set period [get_property [get_clocks clk] period]
  set_max_delay [expr {$period - $margin}] -to [get_pins u_cluster*/req_grant]
}

proc release_loop_margin {} {
  unset_path_exceptions -to [get_pins u_cluster*/req_grant]
}

# Hold repair may spend only the loop slack beyond loop_hold_reserve. The short paths
# from the request pins to the bank and store registers share their first gates with
# the loop, and padded there they cost the loop up to 200 ps; kept off that segment,
# the repair pads them on their own branches.
proc repair_hold_off_loop {args} {
  release_loop_margin
  reserve_loop_margin $::loop_hold_reserve
  repair_timing -hold {*}$args
  release_loop_margin
  reserve_loop_margin
}

add_flow_constraints

# the platform leaves the mesh layers without resistance, which stops the grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc insts_of {master_name {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc requests {cluster} {
  get_pins [list u_cluster$cluster/req_valid u_cluster$cluster/req_addr\[*\] u_cluster$cluster/req_final]
}

# request-grant loop from each cluster's request register through the hub to the
# next-request select of each cluster, its own too; the worst of the 16 pairs goes to
# the stage's reports
proc report_loop {stage} {
  set worst {}
  foreach launch {0 1 2 3} {
    foreach capture {0 1 2 3} {
      set paths [find_timing_paths -path_delay max -through [requests $launch] -to [get_pins u_cluster$capture/req_grant]]
      if {![llength $paths]} {
        error "no timed path from u_cluster$launch through req_grant of u_cluster$capture"
      }
      set slack [get_property [lindex $paths 0] slack]
      puts [format "$stage: loop u_cluster%d to u_cluster%d, slack %.1f ps" $launch $capture $slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $launch $capture]
      }
    }
  }
  lassign $worst slack launch capture
  puts [format "$stage: loop worst pair u_cluster%d to u_cluster%d, slack %.1f ps" $launch $capture $slack]
  report_checks -path_delay max -through [requests $launch] -to [get_pins u_cluster$capture/req_grant] \
    -fields {slew capacitance fanout} -digits 1 > $::results/reports/${stage}_loop.rpt
}

# the inner corner of the L, the die point that lies on neither side of the bounding box
proc inner_corner {} {
  set points [[$::block getDieAreaPolygon] getPoints]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  foreach point $points {
    lassign $point x y
    if {$x != [tcl::mathfunc::min {*}$xs] && $x != [tcl::mathfunc::max {*}$xs] &&
        $y != [tcl::mathfunc::min {*}$ys] && $y != [tcl::mathfunc::max {*}$ys]} {
      return $point
    }
  }
  error "the die has no inner corner"
}

# The crossbar's read data for clusters 2 and 3 turns round the inner corner, where
# the margin has no rows and the notch takes tracks that the global router counts.
# Its capacity there is derated so that it plans those wires away from the corner.
proc derate_corner_routing {} {
  lassign [inner_corner] x y
  set window [expr {round($::corner_route_window * $::dbu)}]
  foreach layer $::corner_route_layers {
    set_global_routing_region_adjustment [list [microns [expr {$x - $window / 2}]] [microns [expr {$y - $window}]] \
      [microns $x] [microns [expr {$y + $window}]]] -layer $layer -adjustment $::corner_route_adjustment
    set_global_routing_region_adjustment [list [microns $x] [microns [expr {$y - $window / 2}]] \
      [microns [expr {$x + $window}]] [microns $y]] -layer $layer -adjustment $::corner_route_adjustment
  }
}

