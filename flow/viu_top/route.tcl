set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file $results/reports/congestion.rpt
estimate_parasitics -global_routing
report_loop 5_global_route
repair_timing -setup -hold -hold_margin 6
detailed_placement
global_route -start_incremental
global_route -end_incremental

# decaps and fill go in ahead of the router
filler_placement $fill_masters
global_connect
check_placement

set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_layer -verbose 0

estimate_parasitics -global_routing
report_stage 5_route
report_loop 5_route

write_db $results/5_route.odb
