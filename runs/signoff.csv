name,figure,value
viu_cluster,bench_lane_throughput,1
viu_cluster,bench_steady_end_ns,6160.6
viu_cluster,bench_steady_start_ns,1160.6
viu_cluster,cell_area_um2,3911.29
viu_cluster,core_area_um2,11403
viu_cluster,die_area_um2,11869
viu_cluster,excepted_endpoints,0
viu_cluster,exceptions,1
viu_cluster,hold_slack_ns,0.009246
viu_cluster,period_ns,1
viu_cluster,power_mw,31.7647
viu_cluster,setup_slack_ns,0.017925
viu_cluster,synth_cells,21559
viu_cluster,timed_endpoints,20088
viu_cluster,wire_length_um,132686
viu_top-base,bench_lane_throughput,1
viu_top-base,bench_steady_end_ns,6160.6
viu_top-base,bench_steady_start_ns,1160.6
viu_top-base,cell_area_um2,8144.74
viu_top-base,core_area_um2,139343
viu_top-base,die_area_um2,141004
viu_top-base,excepted_endpoints,324
viu_top-base,exceptions,8
viu_top-base,hold_slack_ns,0.009831
viu_top-base,max_delays_ns,1
viu_top-base,period_ns,1
viu_top-base,power_mw,200.636
viu_top-base,setup_slack_ns,-0.01084
viu_top-base,synth_cells,39320
viu_top-base,timed_endpoints,44110
viu_top-base,wire_length_um,912705
viu_top-eco,bench_lane_throughput,1
viu_top-eco,bench_steady_end_ns,6160.6
viu_top-eco,bench_steady_start_ns,1160.6
viu_top-eco,cell_area_um2,8163.23
viu_top-eco,core_area_um2,139343
viu_top-eco,die_area_um2,141004
viu_top-eco,excepted_endpoints,324
viu_top-eco,exceptions,8
viu_top-eco,hold_slack_ns,0.010061
viu_top-eco,max_delays_ns,1
viu_top-eco,period_ns,1
viu_top-eco,power_mw,200.682
viu_top-eco,setup_slack_ns,-0.011656
viu_top-eco,synth_cells,39413
viu_top-eco,timed_endpoints,44142
viu_top-eco,wire_length_um,915133
viu_top-metal,bench_lane_throughput,1
viu_top-metal,bench_lane_throughput_merge_disabled,1
viu_top-metal,bench_steady_end_ns,6160.6
viu_top-metal,bench_steady_start_ns,1160.6
viu_top-metal,cell_area_um2,8144.74
viu_top-metal,core_area_um2,139343
viu_top-metal,die_area_um2,141004
viu_top-metal,excepted_endpoints,328
viu_top-metal,exceptions,8
viu_top-metal,hold_slack_ns,0.009816
viu_top-metal,max_delays_ns,1
viu_top-metal,period_ns,1
viu_top-metal,power_mw,200.639
viu_top-metal,setup_slack_ns,-0.010921
viu_top-metal,synth_cells,39325
viu_top-metal,timed_endpoints,44116
viu_top-metal,wire_length_um,914406
