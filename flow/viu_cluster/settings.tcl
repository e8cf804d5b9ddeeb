# floorplan
set utilization 0.53
set sram_halo 2.0
set rf_channel 24.0
set tap_distance 25

# pins by edge
set north_pins {req_* coef_* dsp_* clk rst_n scan_*}
set south_pins {rf_*}

# placement
set place_density 0.62
set scan_column 10

# spare cells, one group on each bin of the grid that the logic fills, more at the focus
set spare_group {
  inv INVx2 2 nand2 NAND2x1 2 nor2 NOR2x1 2 and2 AND2x2 1 or2 OR2x2 1 xor2 XOR2x1 1
  ao21 AO21x1 1 oa21 OA21x2 1 ao22 AO22x1 1 buf BUFx4 1 flop SDFHx1 2
}
set spare_vt R
set spare_clocks {clk}
set spare_pitch 20
set spare_bin_fill 0.25
set spare_focus_radius 4
set spare_clearance 3.0
set spare_clear_paths {
  req_grant {}
  {} {req_valid req_addr[*] req_final}
}
set spare_focus {
  request {u_request.*} 2
  sequencer {u_sequencer.*} 2
}

# clock
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set request_lead 25
set hold_margin 6

# routing
set signal_layers M2-M5
set clock_layers M4-M5
