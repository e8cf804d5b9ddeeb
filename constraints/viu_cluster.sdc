set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}

# clocks
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held at 0 in func. In shift it is left free, so that its paths into the SE
# pins and the clock gates' test enables are timed against its shift budget; the
# functional paths are then timed at the shift clock as well.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM has a typical view only, so it takes twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 4000 [all_outputs]
} else {
  # request and grant loop
  set_output_delay {*}$outside -max 880 [get_ports {req_valid req_addr[*] req_final}]
  set_input_delay {*}$outside -max 850 [get_ports req_grant]

  # coefficient data
  set_input_delay {*}$outside -max 600 [get_ports {coef_valid coef_data[*]}]

  # dispatch
  set_input_delay {*}$outside -max 500 [get_ports {dsp_valid dsp_data[*]}]
  set_output_delay {*}$outside -max 500 [get_ports dsp_credit]

  # register file
  set_output_delay {*}$outside -max 550 [get_ports {rf_valid rf_data[*] rf_tag[*] rf_pixel[*] rf_attr[*] rf_last}]
  set_input_delay {*}$outside -max 550 [get_ports rf_ready]

  # reset and scan
  set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en scan_in[*]}]
  set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
}

# In func scan_en is 0 by case analysis, so a scan input reaches only scan data pins
# that no flop selects (make scan-input-check shows it) and carries no data. Its setup
# is timed in shift alone, and hold in both modes. The timing views keep the arcs,
# because the parent times them in shift with the same views.
if {$mode eq "func" && ![info exists ::env(VIEW_CORNER)] && [llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]]} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Inputs that the parent drives from its own registers, or through gates behind
# them, hold for at least one fast-corner clock-to-output (20 ps) in both modes.
# rf_ready and the scan inputs come straight from the parent's ports and keep 0.
set_input_delay {*}$outside -min 20 [get_ports {req_grant coef_valid coef_data[*] dsp_valid dsp_data[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {rf_ready scan_en scan_in[*]}]

# The request registers are clocked ahead of the others. The parent captures req_*
# only behind the address compare, bank match and merge, which take more than
# 30 ps at the fast corner, so those outputs may change 30 ps early. Every other
# output holds from the mean arrival.
set_output_delay {*}$outside -min 30 [get_ports {req_valid req_addr[*] req_final}]
set_output_delay {*}$outside -min 0 [get_ports {dsp_credit rf_valid rf_data[*] rf_tag[*] rf_pixel[*] rf_attr[*] rf_last scan_out[*]}]
