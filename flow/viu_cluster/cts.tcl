set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAMs off the tree, buffers of one threshold
set detached [detach_macro_clocks fakeram7_*]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
attach_macro_clocks $detached

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# the request registers launch early, since the loop leaves their port 120 ps
puts "request registers: [lead_port_registers [get_ports {req_valid req_addr[*] req_final}] clk $request_lead slow]"
read_constraints

repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts {
  "request register to request port" "" {req_valid req_addr[*] req_final}
  "grant to next-request select" req_grant ""
  "coefficient capture" {coef_valid coef_data[*]} ""
}
report_clock_skew
report_clock_latency

write_db $results/4_cts.odb
