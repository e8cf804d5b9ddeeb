set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/viu_top/chains.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree builder takes the SRAM clock pins as sinks of the register tree and
# balances them with the registers. Taken off it and hung one buffer above a leaf
# afterwards, they loaded the leaf nets, came 50 to 100 ps late and needed three
# times the hold buffers. The clusters are balanced by their own insertion delay.
# Small leaves keep room for the flops that a later change adds at the hub, and
# the skew bound holds the loop registers of the four clusters together.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_size $clock_leaf_sinks -max_skew $clock_max_skew

# the top's clk chains again, now along the leaves of the tree
set ends {}
foreach chain {8 9 10} {
  lappend ends [chain_head "scan_in\[$chain\]"] [chain_tail "scan_out\[$chain\]"]
}
set order [leaf_order [scan_flops clk] $scan_column]
set length [expr {int(ceil([llength $order] / 3.0))}]
foreach chain {8 9 10} {head tail} $ends {
  set part [scan_safe_end [lrange $order 0 [expr {$length - 1}]]]
  set order [lrange $order $length end]
  set arbiter [lsearch -all -inline -glob [lmap inst $part {$inst getName}] u_arbiter.*]
  puts "scan chain $chain: [restitch $head $tail $part] flops, [llength $arbiter] in the arbiter"
}
puts "idle buffers dropped: [drop_idle_buffers]"

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
add_flow_constraints

# Nets that setup repair left long came out over the slew limit once routed, since
# their wires ran half as long again as the placement estimate.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_hold_off_loop -hold_margin 6
repair_timing -setup
repair_hold_off_loop -hold_margin 6
detailed_placement
check_placement

estimate_parasitics -placement
release_loop_margin
report_stage 4_cts
report_loop 4_cts
report_clock_skew -include_internal_latency
report_clock_latency -include_internal_latency

write_db $results/4_cts.odb
