source [file dirname [info script]]/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# a first placement by wire length orders the scan chains
global_placement -density $place_density -skip_io

# cluster chains leave through the top's scan outputs with the same index
proc scan_pass {cluster index port} {
  set iterm [[$::block findInst $cluster] findITerm "scan_out\[$index\]"]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${cluster}_scan_out_$index"]
    $iterm connect $net
  }
  set bterm [$::block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  scan_drop_unread $old
}
foreach inst [insts_of viu_cluster u_cluster*] {
  set cluster [string index [$inst getName] end]
  foreach index {0 1} {
    scan_pass [$inst getName] $index "scan_out\[[expr {2 * $cluster + $index}]\]"
  }
}

# the top's clk flops in three chains cut from one serpentine, so that each chain
# is a compact area and the one through the hub can take the arbiter's new flops
set order [scan_order [scan_flops clk] $scan_column]
set length [expr {int(ceil([llength $order] / 3.0))}]
foreach chain {8 9 10} {
  set part [scan_safe_end [lrange $order 0 [expr {$length - 1}]]]
  set order [lrange $order $length end]
  set arbiter [lsearch -all -inline -glob [lmap inst $part {$inst getName}] u_arbiter.*]
  puts "scan chain $chain: [scan_stitch "scan_in\[$chain\]" "scan_out\[$chain\]" $part] flops,\
    [llength $arbiter] in the arbiter[expr {[llength $arbiter] ? ", from [lindex $arbiter 0]" : ""}]"
}
set part [scan_safe_end [scan_order [scan_flops hclk] $scan_column]]
puts "scan chain 11: [scan_stitch {scan_in[11]} {scan_out[11]} $part] flops"

# the constraints again, now that the scan outputs have paths
read_constraints
add_flow_constraints

# every port meets a buffer of its own
buffer_ports
keep_port_buffers

# timing-driven placement of the stitched netlist
global_placement -density $place_density -timing_driven

# spare groups beside the placed logic and clear of the loop, legalized and fixed
# before the repairs and the tree
spare_insert
spare_splice
detailed_placement
spare_fix

# buffering of the long wires
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

spare_report
estimate_parasitics -placement
release_loop_margin
report_stage 3_place
report_loop 3_place

# The corner's partial blockages serve the global placement alone, and a DEF cannot
# carry a blockage that is both soft and partial, so they end with this stage.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
