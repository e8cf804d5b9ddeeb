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

# clock
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set request_lead 25
set hold_margin 6

# routing
set signal_layers M2-M5
set clock_layers M4-M5
