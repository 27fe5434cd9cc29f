name,figure,value
ffd,bench_cycles,76218
ffd,bench_fields_per_kcycle,7025
ffd,bench_latency_cycles,10
ffd,cell_area_um2,17026.1
ffd,core_area_um2,41582.9
ffd,die_area_um2,43472.7
ffd,excepted_endpoints,2810
ffd,exceptions,12
ffd,hold_slack_ns,0.000934
ffd,max_delays_ns,1
ffd,period_ns,1
ffd,power_mw,166.904
ffd,setup_slack_ns,0.021484
ffd,synth_cells,94598
ffd,timed_endpoints,73854
ffd,wire_length_um,1.4606e+06
ffd-eco1,bench_cycles,76218
ffd-eco1,bench_fields_per_kcycle,7025
ffd-eco1,bench_latency_cycles,10
ffd-eco1,cell_area_um2,17034.9
ffd-eco1,core_area_um2,41582.9
ffd-eco1,die_area_um2,43472.7
ffd-eco1,eco_cells_changed,71
ffd-eco1,excepted_endpoints,2810
ffd-eco1,exceptions,12
ffd-eco1,hold_slack_ns,0.000861
ffd-eco1,max_delays_ns,1
ffd-eco1,period_ns,1
ffd-eco1,power_mw,166.853
ffd-eco1,setup_slack_ns,0.021484
ffd-eco1,synth_cells,94314
ffd-eco1,timed_endpoints,73886
ffd-eco1,wire_length_um,1.46248e+06
ffd-eco2,bench_cycles,76218
ffd-eco2,bench_fields_per_kcycle,7025
ffd-eco2,bench_latency_cycles,10
ffd-eco2,cell_area_um2,17079.9
ffd-eco2,core_area_um2,41582.9
ffd-eco2,die_area_um2,43472.7
ffd-eco2,eco_cells_changed,367
ffd-eco2,excepted_endpoints,2810
ffd-eco2,exceptions,12
ffd-eco2,hold_slack_ns,0.000837
ffd-eco2,max_delays_ns,1
ffd-eco2,period_ns,1
ffd-eco2,power_mw,166.885
ffd-eco2,setup_slack_ns,0.021713
ffd-eco2,synth_cells,94471
ffd-eco2,timed_endpoints,74038
ffd-eco2,wire_length_um,1.46939e+06
