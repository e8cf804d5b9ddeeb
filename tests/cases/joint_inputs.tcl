set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {SEQ_LVT_SS_nldm_220123 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120} {
  read_liberty [glob $lib/asap7sc7p5t_${group}.lib*]
}
read_verilog tests/cases/joint_inputs.v
link_design joint_inputs
source $::env(TIMER_MODEL)
create_clock -name clk -period 1000 [get_ports clk]
report_checks -to capture/D -digits 2
