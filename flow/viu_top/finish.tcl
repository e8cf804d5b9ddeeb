set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl

# Last repairs on extracted parasitics, each round routed again, by the router's own
# step (ROUTED_REPAIR). The loop keeps its margin while they run, and the fill goes in
# behind them, so that it takes no room that a repair needs.
source $::env(ROUTED_REPAIR)
filler_placement $fill_masters
global_connect
check_placement

# the database and the DEF go out ahead of extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

# timing from the written SPEF, read for each corner as sign-off does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}

release_loop_margin
report_stage 6_final
report_loop 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
