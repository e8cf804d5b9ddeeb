name,figure,value
viu_cluster,bench_lane_throughput,1
viu_cluster,bench_steady_end_ns,6160.6
viu_cluster,bench_steady_start_ns,1160.6
viu_cluster,cell_area_um2,3933.76
viu_cluster,core_area_um2,11403
viu_cluster,die_area_um2,11869
viu_cluster,excepted_endpoints,2
viu_cluster,exceptions,2
viu_cluster,hold_slack_ns,0.007759
viu_cluster,period_ns,1
viu_cluster,power_mw,32.0397
viu_cluster,setup_slack_ns,0.00396
viu_cluster,synth_cells,21559
viu_cluster,timed_endpoints,24738
viu_cluster,wire_length_um,134534
viu_top-base,bench_lane_throughput,1
viu_top-base,bench_steady_end_ns,6160.6
viu_top-base,bench_steady_start_ns,1160.6
viu_top-base,cell_area_um2,8059.5
viu_top-base,core_area_um2,139343
viu_top-base,die_area_um2,141004
viu_top-base,excepted_endpoints,27252
viu_top-base,exceptions,11
viu_top-base,hold_slack_ns,0.008119
viu_top-base,max_delays_ns,1
viu_top-base,period_ns,1
viu_top-base,power_mw,201.705
viu_top-base,setup_slack_ns,0.027472
viu_top-base,synth_cells,39320
viu_top-base,timed_endpoints,53082
viu_top-base,wire_length_um,895203
viu_top-eco,bench_lane_throughput,1
viu_top-eco,bench_steady_end_ns,6160.6
viu_top-eco,bench_steady_start_ns,1160.6
viu_top-eco,cell_area_um2,8079.58
viu_top-eco,core_area_um2,139343
viu_top-eco,die_area_um2,141004
viu_top-eco,excepted_endpoints,27276
viu_top-eco,exceptions,11
viu_top-eco,hold_slack_ns,0.009247
viu_top-eco,max_delays_ns,1
viu_top-eco,period_ns,1
viu_top-eco,power_mw,201.761
viu_top-eco,setup_slack_ns,0.008517
viu_top-eco,synth_cells,39413
viu_top-eco,timed_endpoints,53122
viu_top-eco,wire_length_um,897571
viu_top-metal,bench_lane_throughput,1
viu_top-metal,bench_lane_throughput_merge_disabled,1
viu_top-metal,bench_steady_end_ns,6160.6
viu_top-metal,bench_steady_start_ns,1160.6
viu_top-metal,cell_area_um2,8059.5
viu_top-metal,core_area_um2,139343
viu_top-metal,die_area_um2,141004
viu_top-metal,excepted_endpoints,27256
viu_top-metal,exceptions,11
viu_top-metal,hold_slack_ns,0.008119
viu_top-metal,max_delays_ns,1
viu_top-metal,period_ns,1
viu_top-metal,power_mw,201.706
viu_top-metal,setup_slack_ns,0.027663
viu_top-metal,synth_cells,39325
viu_top-metal,timed_endpoints,53088
viu_top-metal,wire_length_um,895652
