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
  create_clock -name hclk -period 10000 [get_ports hclk]
} else {
  create_clock -name clk -period 1000 [get_ports clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# clk and hclk are asynchronous, and every crossing passes a two-flop synchronizer or a
# handshake whose data is held until the synchronized request is seen. Bound the wire and
# logic delay to one core period so that the synchronizer keeps its resolution time.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]

# the synchronizers tolerate any arrival at the capturing edge, so hold has no meaning on a crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan enable is held at 0 for capture and at 1 while shifting
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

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
set fabric [at_mean_arrival hclk]

set core_inputs [get_ports {rst_n quad_valid quad_data[*] setup_valid setup_data[*] rf*_ready scan_en scan_in[*]}]
set core_outputs [get_ports {quad_ready setup_ready setup_free_* rf*_valid rf*_data[*] rf*_tag[*] rf*_pixel[*] rf*_attr[*] rf*_last scan_out[*]}]
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp}]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 4000 $core_inputs
  set_input_delay {*}$outside -min 0 $core_inputs
  set_output_delay {*}$outside -max 4000 $core_outputs
  set_output_delay {*}$outside -min 0 $core_outputs
  set_input_delay {*}$fabric -max 4000 $fabric_inputs
  set_input_delay {*}$fabric -min 0 $fabric_inputs
  set_output_delay {*}$fabric -max 4000 $fabric_outputs
  set_output_delay {*}$fabric -min 0 $fabric_outputs
} else {
  # rasterizer quads
  set_input_delay {*}$outside -max 450 [get_ports {quad_valid quad_data[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {quad_valid quad_data[*]}]
  set_output_delay {*}$outside -max 450 [get_ports quad_ready]
  set_output_delay {*}$outside -min 0 [get_ports quad_ready]

  # setup writes and releases
  set_input_delay {*}$outside -max 400 [get_ports {setup_valid setup_data[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {setup_valid setup_data[*]}]
  set_output_delay {*}$outside -max 400 [get_ports {setup_ready setup_free_valid setup_free_id[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {setup_ready setup_free_valid setup_free_id[*]}]

  # register file ports
  set_input_delay {*}$outside -max 500 [get_ports rf*_ready]
  set_input_delay {*}$outside -min 0 [get_ports rf*_ready]
  set_output_delay {*}$outside -max 500 [get_ports {rf*_valid rf*_data[*] rf*_tag[*] rf*_pixel[*] rf*_attr[*] rf*_last}]
  set_output_delay {*}$outside -min 0 [get_ports {rf*_valid rf*_data[*] rf*_tag[*] rf*_pixel[*] rf*_attr[*] rf*_last}]

  # reset and scan
  set_input_delay {*}$outside -max 500 [get_ports {rst_n scan_en scan_in[*]}]
  set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
  set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

  # AHB-Lite
  set_input_delay {*}$fabric -max 1100 $fabric_inputs
  set_input_delay {*}$fabric -min 0 $fabric_inputs
  set_output_delay {*}$fabric -max 1100 $fabric_outputs
  set_output_delay {*}$fabric -min 0 $fabric_outputs
}

# rst_n is asynchronous at the pin and enters through a two-flop synchronizer. Bound its
# path to one core period and drop the hold check, which the synchronizer does not need.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
