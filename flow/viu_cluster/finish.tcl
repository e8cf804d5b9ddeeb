set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source $flow_dir/common/report.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_constraints

report_stage 6_final {
  "request register to request port" "" {req_valid req_addr[*] req_final}
  "grant to next-request select" req_grant ""
  "coefficient capture" {coef_valid coef_data[*]} ""
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
