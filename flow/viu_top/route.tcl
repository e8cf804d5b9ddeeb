set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route, then repair on its wires
derate_corner_routing
global_route -congestion_report_file $results/reports/congestion.rpt
estimate_parasitics -global_routing
release_loop_margin
report_stage 5_1_global_route
report_loop 5_1_global_route
reserve_loop_margin

# Hold goes first: the setup repair mends the hold misses that it finds itself, without
# the loop's hold reserve, and padded the loop's shared segment with eight buffers.
global_route -start_incremental
repair_hold_off_loop -setup_margin $route_setup_margin -hold_margin 6
repair_timing -setup -setup_margin $route_setup_margin
repair_hold_off_loop -setup_margin $route_setup_margin -hold_margin 6
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
release_loop_margin
report_stage 5_2_repaired
report_loop 5_2_repaired
reserve_loop_margin
write_db $results/5_1_global_route.odb

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0

# the router can leave a few knots at the edges of the hub; a second call goes on from its wires
if {[file size $results/reports/route_drc.rpt] > 0} {
  detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0
}

# cluster pins that the router still leaves knotted
set knot_report $results/reports/route_drc.rpt
if {[file size $knot_report] > 0} {
  source $flow_dir/viu_top/pin_knots.tcl
}

estimate_parasitics -global_routing
release_loop_margin
report_stage 5_route
report_loop 5_route

write_db $results/5_route.odb
