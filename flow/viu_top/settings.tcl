# outline
set edge_rows 4
set port_buffer_rows 4
set cluster_channel 11.5
set band_height 38.0
set band_minimum 35.0
set band_maximum 40.0

# macros
set sram_halo 2.0
set sram_gap 0.54
set sram_pin_channel 10.0
set hub_modules {u_arbiter u_xbar}
set hub_clearance 4.0
set hub_corner_clearance 5.4
set hub_start_density 0.40

# pins by edge
set west_pins {quad_* setup_* clk rst_n scan_*}
set north_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}
set south_pins {rf0_* rf1_* rf2_* rf3_*}

# power
set supply_layers {M1 M2 M5 M8 M9}
set mesh_pitch 21.6
set mesh_width 1.6

# placement
set place_density 0.55
set scan_column 20

# clock
set clock_leaf_sinks 16
set clock_max_skew 30
set max_wire_length 100

# timing
set loop_margin 80
set loop_hold_reserve 200

# routing, with the setup that extraction took from short paths on the global route
set signal_layers M2-M7
set clock_layers M4-M7
set route_setup_margin 15
