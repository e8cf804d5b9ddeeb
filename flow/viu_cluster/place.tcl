source [file dirname [info script]]/setup.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/spares.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# a first placement by wire length orders the scan chains
global_placement -density $place_density -skip_io

# two clk chains, west half and east half, each through columns
set flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [scan_flops clk]]
set half [expr {[llength $flops] / 2}]
set west [scan_safe_end [scan_order [lrange $flops 0 [expr {$half - 1}]] $scan_column]]
set east [scan_safe_end [scan_order [lrange $flops $half end] $scan_column]]
puts "scan chain 0: [scan_stitch {scan_in[0]} {scan_out[0]} $west] flops"
puts "scan chain 1: [scan_stitch {scan_in[1]} {scan_out[1]} $east] flops"

# timing-driven placement of the stitched netlist
global_placement -density $place_density -timing_driven

# spare groups beside the placed logic and clear of the loop, legalized and fixed
# before the repairs and the tree
spare_insert
spare_splice
detailed_placement
spare_fix

buffer_ports
keep_port_buffers
repair_design
detailed_placement
check_placement

spare_report
estimate_parasitics -placement
report_stage 3_place {
  "request register to request port" "" {req_valid req_addr[*] req_final}
  "grant to next-request select" req_grant ""
  "coefficient capture" {coef_valid coef_data[*]} ""
}

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
