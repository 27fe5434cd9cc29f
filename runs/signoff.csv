name,figure,value
ffd,bench_cycles,45767
ffd,bench_fields_per_kcycle,7048
ffd,bench_latency_cycles,10
ffd,cell_area_um2,17113.3
ffd,core_area_um2,41582.9
ffd,die_area_um2,43472.7
ffd,excepted_endpoints,2780
ffd,exceptions,12
ffd,hold_slack_ns,0.001515
ffd,max_delays_ns,1
ffd,period_ns,1
ffd,power_mw,166.637
ffd,setup_slack_ns,0.026637
ffd,synth_cells,93846
ffd,timed_endpoints,75618
ffd,wire_length_um,1.56441e+06
ffd-eco1,bench_cycles,45767
ffd-eco1,bench_fields_per_kcycle,7048
ffd-eco1,bench_latency_cycles,10
ffd-eco1,cell_area_um2,17119.6
ffd-eco1,core_area_um2,41582.9
ffd-eco1,die_area_um2,43472.7
ffd-eco1,eco_cells_changed,42
ffd-eco1,excepted_endpoints,2780
ffd-eco1,exceptions,12
ffd-eco1,hold_slack_ns,0.001529
ffd-eco1,max_delays_ns,1
ffd-eco1,period_ns,1
ffd-eco1,power_mw,166.591
ffd-eco1,setup_slack_ns,0.026415
ffd-eco1,synth_cells,93862
ffd-eco1,timed_endpoints,75650
ffd-eco1,wire_length_um,1.56514e+06
ffd-eco2,bench_cycles,45767
ffd-eco2,bench_fields_per_kcycle,7048
ffd-eco2,bench_latency_cycles,10
ffd-eco2,cell_area_um2,17161
ffd-eco2,core_area_um2,41582.9
ffd-eco2,die_area_um2,43472.7
ffd-eco2,eco_cells_changed,320
ffd-eco2,excepted_endpoints,2780
ffd-eco2,exceptions,12
ffd-eco2,hold_slack_ns,0.001513
ffd-eco2,max_delays_ns,1
ffd-eco2,period_ns,1
ffd-eco2,power_mw,166.617
ffd-eco2,setup_slack_ns,0.022524
ffd-eco2,synth_cells,94695
ffd-eco2,timed_endpoints,75818
ffd-eco2,wire_length_um,1.57165e+06
