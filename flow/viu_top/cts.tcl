set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/clock.tcl
source $flow_dir/common/report.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock pins go on the register tree afterwards; the clusters stay on the
# tree builder's macro branches, which it shortens by their own insertion delay
set cluster_clocks {}
foreach inst [insts_of viu_cluster u_cluster*] {
  lappend cluster_clocks [$inst findITerm clk] [[$inst findITerm clk] getNet]
}
set detached {}
foreach {iterm registers} [detach_macro_clocks] {
  if {[[[$iterm getInst] getMaster] getName] eq "viu_cluster"} continue
  lappend detached $iterm $registers
}
foreach {iterm net} $cluster_clocks {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $net
  }
}

# small leaves keep room for the flops that a later change adds at the hub, and
# the skew bound holds the loop registers of the four clusters together
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_size $clock_leaf_sinks -max_skew $clock_max_skew
attach_macro_clocks $detached

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 6
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_loop 4_cts
report_clock_skew -include_internal_latency
report_clock_latency -include_internal_latency

write_db $results/4_cts.odb
