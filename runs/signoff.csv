name,figure,value
viu_cluster,bench_lane_throughput,1
viu_cluster,bench_steady_end_ns,6160.6
viu_cluster,bench_steady_start_ns,1160.6
viu_cluster,cell_area_um2,3886.55
viu_cluster,core_area_um2,11403
viu_cluster,die_area_um2,11869
viu_cluster,excepted_endpoints,0
viu_cluster,exceptions,1
viu_cluster,hold_slack_ns,0.007898
viu_cluster,period_ns,1
viu_cluster,power_mw,31.7741
viu_cluster,setup_slack_ns,0.010776
viu_cluster,synth_cells,21559
viu_cluster,timed_endpoints,20016
viu_cluster,wire_length_um,128920
viu_top-base,bench_lane_throughput,1
viu_top-base,bench_steady_end_ns,6160.6
viu_top-base,bench_steady_start_ns,1160.6
viu_top-base,cell_area_um2,7851.04
viu_top-base,core_area_um2,139343
viu_top-base,die_area_um2,141004
viu_top-base,excepted_endpoints,324
viu_top-base,exceptions,8
viu_top-base,hold_slack_ns,0.008067
viu_top-base,max_delays_ns,1
viu_top-base,period_ns,1
viu_top-base,power_mw,200.522
viu_top-base,setup_slack_ns,0.023963
viu_top-base,synth_cells,39320
viu_top-base,timed_endpoints,44018
viu_top-base,wire_length_um,838432
viu_top-eco,bench_lane_throughput,1
viu_top-eco,bench_steady_end_ns,6160.6
viu_top-eco,bench_steady_start_ns,1160.6
viu_top-eco,cell_area_um2,7864.77
viu_top-eco,core_area_um2,139343
viu_top-eco,die_area_um2,141004
viu_top-eco,excepted_endpoints,324
viu_top-eco,exceptions,8
viu_top-eco,hold_slack_ns,0.008067
viu_top-eco,max_delays_ns,1
viu_top-eco,period_ns,1
viu_top-eco,power_mw,200.545
viu_top-eco,setup_slack_ns,0.025673
viu_top-eco,synth_cells,39413
viu_top-eco,timed_endpoints,44050
viu_top-eco,wire_length_um,839904
