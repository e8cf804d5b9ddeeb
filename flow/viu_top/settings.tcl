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
set hub_registers {u_store.bank_block_q* u_store.write_wait_q*}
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

# spare cells, one group on each bin of the grid that the logic fills, more at the focus
set spare_group {
  inv INVx2 2 nand2 NAND2x1 2 nor2 NOR2x1 2 and2 AND2x2 1 or2 OR2x2 1 xor2 XOR2x1 1
  ao21 AO21x1 1 oa21 OA21x2 1 ao22 AO22x1 1 buf BUFx4 1 flop SDFHx1 2
}
set spare_vt R
set spare_clocks {clk hclk}
set spare_pitch 35
set spare_bin_fill 0.10
set spare_focus_radius 6
set spare_clearance 4.0
set spare_clear_paths {
  {u_cluster*/req_valid u_cluster*/req_addr[*] u_cluster*/req_final} {u_cluster*/req_grant}
}
set spare_focus {
  arbiter {u_arbiter.* u_bank*.port_*} 3
  ahb {u_ahb.*} 2
  core_registers {u_core_regs.*} 2
  dispatch_control {u_dispatch.u_credit* u_dispatch.token_* u_dispatch.issue_*} 2
}

# clock
set clock_leaf_sinks 16
set clock_max_skew 30
set max_wire_length 100

# timing
set loop_margin 80
set loop_hold_reserve 200

# the inner corner: a partial placement blockage and derated global-route capacity
set corner_density 20
set corner_route_window 12.0
set corner_route_layers {M2 M3 M4 M5 M6 M7}
set corner_route_adjustment 0.3

# routing, with the setup that extraction took from short paths on the global route
set signal_layers M2-M7
set clock_layers M4-M7
set route_setup_margin 15
