name,figure,value
ffd,bench_cycles,154117
ffd,bench_fields_per_kcycle,7025
ffd,bench_latency_cycles,10
ffd,cell_area_um2,17280
ffd,core_area_um2,41582.9
ffd,die_area_um2,43472.7
ffd,excepted_endpoints,2938
ffd,exceptions,12
ffd,hold_slack_ns,0.001233
ffd,max_delays_ns,1
ffd,period_ns,1
ffd,power_mw,168.48
ffd,setup_slack_ns,0.022695
ffd,synth_cells,94866
ffd,timed_endpoints,74332
ffd,wire_length_um,1.57336e+06
ffd-eco1,bench_cycles,154117
ffd-eco1,bench_fields_per_kcycle,7025
ffd-eco1,bench_latency_cycles,10
ffd-eco1,cell_area_um2,17286.6
ffd-eco1,core_area_um2,41582.9
ffd-eco1,die_area_um2,43472.7
ffd-eco1,eco_cells_changed,45
ffd-eco1,excepted_endpoints,2938
ffd-eco1,exceptions,12
ffd-eco1,hold_slack_ns,0.001228
ffd-eco1,max_delays_ns,1
ffd-eco1,period_ns,1
ffd-eco1,power_mw,168.469
ffd-eco1,setup_slack_ns,0.022692
ffd-eco1,synth_cells,95761
ffd-eco1,timed_endpoints,74364
ffd-eco1,wire_length_um,1.57446e+06
ffd-eco2,bench_cycles,154117
ffd-eco2,bench_fields_per_kcycle,7025
ffd-eco2,bench_latency_cycles,10
ffd-eco2,cell_area_um2,17329.1
ffd-eco2,core_area_um2,41582.9
ffd-eco2,die_area_um2,43472.7
ffd-eco2,eco_cells_changed,359
ffd-eco2,excepted_endpoints,2938
ffd-eco2,exceptions,12
ffd-eco2,hold_slack_ns,0.001125
ffd-eco2,max_delays_ns,1
ffd-eco2,period_ns,1
ffd-eco2,power_mw,168.496
ffd-eco2,setup_slack_ns,0.02286
ffd-eco2,synth_cells,95314
ffd-eco2,timed_endpoints,74516
ffd-eco2,wire_length_um,1.57978e+06
