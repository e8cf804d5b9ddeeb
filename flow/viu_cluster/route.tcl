set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_report_file $results/reports/congestion.rpt
estimate_parasitics -global_routing
read_constraints
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# decaps and fill go in ahead of the router
filler_placement $fill_masters
global_connect
check_placement

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/reports/route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 0

estimate_parasitics -global_routing
report_stage 5_route {
  "request register to request port" "" {req_valid req_addr[*] req_final}
  "grant to next-request select" req_grant ""
  "coefficient capture" {coef_valid coef_data[*]} ""
}

write_db $results/5_route.odb
