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

# Port budgets count from the mean clock arrival. A shift port gets 4 ns of the 10 ns
# period whatever its functional budget, and every port may change at the edge for hold.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

proc budget {reference delay inputs outputs} {
  if {$::mode eq "shift"} {
    set delay 4000
  }
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# clk: rasterizer quads
budget $core 450 [get_ports {quad_valid quad_data[*]}] [get_ports quad_ready]

# clk: setup writes and releases
budget $core 400 [get_ports {setup_valid setup_data[*]}] [get_ports {setup_ready setup_free_valid setup_free_id[*]}]

# clk: register files
budget $core 500 [get_ports rf*_ready] \
  [get_ports {rf*_valid rf*_data[*] rf*_tag[*] rf*_pixel[*] rf*_attr[*] rf*_last}]

# clk: scan chains 0 to 10
set core_chains {0 1 2 3 4 5 6 7 8 9 10}
budget $core 500 [get_ports [lmap chain $core_chains {string cat scan_in\[ $chain \]}]] \
  [get_ports [lmap chain $core_chains {string cat scan_out\[ $chain \]}]]

# hclk: AHB-Lite
budget $fabric 1100 [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}] \
  [get_ports {hreadyout hrdata[*] hresp}]

# hclk: scan chain 11, which holds the AHB slave's flops
budget $fabric 500 [get_ports {scan_in[11]}] [get_ports {scan_out[11]}]

# clk and hclk: the scan enable reaches the flops and clock gates of both clocks once the
# scan flops are in, chain 11's on hclk. It keeps its budget against each clock, and each
# clock's delay times that clock's scan enable pins alone: scan_en changes only while both
# clocks are stopped, so it never crosses between them. The paths that start on one clock's
# delay and end at the other clock's scan enable pins are false. Only the scan enable tree
# reaches those pins: the SE pins of each clock's scan flops and clock gates and, on clk,
# the clusters' scan_en pins. In func scan_en is 0, and its delay against hclk serves the
# flow, which frees scan_en to repair hold on its paths.
proc scan_enable_pins {clock} {
  set pins [get_pins -quiet -filter "lib_pin_name == SE" [all_registers -clock $clock -data_pins]]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    if {[get_full_name [get_property [get_pins [get_full_name $gate]/CLK] clocks]] eq $clock} {
      lappend pins [get_pins [get_full_name $gate]/SE]
    }
  }
  return $pins
}
budget $core 500 [get_ports scan_en] {}
if {$mode eq "func"} {
  set_input_delay {*}$fabric -max 500 -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
} elseif {[llength [set fabric_enables [scan_enable_pins hclk]]]} {
  set_input_delay {*}$fabric -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -to $fabric_enables
  set_false_path -from [get_clocks hclk] -to [concat [scan_enable_pins clk] [get_pins -quiet -hierarchical u_cluster*/scan_en]]
}

# The scan ports carry data only in shift. In func scan_en is 0 by case analysis, so a
# scan input reaches only scan data pins that no flop selects (make scan-input-check
# shows it on the placed netlists of both levels), and the last flop of a chain drives
# a scan output only as a side effect. The RTL ties the outputs low, so equivalence
# leaves them out. Setup of both is timed in shift alone, and hold stays timed in both
# modes. The scan ports have paths only in a netlist with scan flops, which are swapped
# in and stitched after the floorplan. The timing views keep the scan inputs' setup arcs,
# because the parent times them in shift with the same views.
if {$mode eq "func" && ![info exists ::env(VIEW_CORNER)] && [llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]]} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# rst_n is asynchronous at the pin and enters through a two-flop synchronizer. Its
# delay counts from the clock edge at the pin, since the bound below ignores clock
# latency, and stays at 500 ps in shift, so that it keeps 500 ps on chip in both modes.
set_input_delay -clock clk -max 500 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

# one core period bounds the asynchronous reset into its synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# the synchronizer needs no hold check
set_false_path -hold -from [get_ports rst_n]
