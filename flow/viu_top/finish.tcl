set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef

report_stage 6_final
report_loop 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
