name,figure,value
ffd,bench_cycles,264569
ffd,bench_fields_per_kcycle,7025
ffd,bench_latency_cycles,10
ffd,cell_area_um2,17260.2
ffd,core_area_um2,41606.2
ffd,die_area_um2,43496.7
ffd,excepted_endpoints,2884
ffd,exceptions,12
ffd,hold_slack_ns,0.002876
ffd,max_delays_ns,1
ffd,period_ns,1
ffd,power_mw,167.041
ffd,setup_slack_ns,0.007155
ffd,synth_cells,95277
ffd,timed_endpoints,74560
ffd,wire_length_um,1.50487e+06
ffd-eco1,bench_cycles,264569
ffd-eco1,bench_fields_per_kcycle,7025
ffd-eco1,bench_latency_cycles,10
ffd-eco1,cell_area_um2,17267
ffd-eco1,core_area_um2,41606.2
ffd-eco1,die_area_um2,43496.7
ffd-eco1,eco_cells_changed,48
ffd-eco1,excepted_endpoints,2884
ffd-eco1,exceptions,12
ffd-eco1,hold_slack_ns,0.002849
ffd-eco1,max_delays_ns,1
ffd-eco1,period_ns,1
ffd-eco1,power_mw,167.039
ffd-eco1,setup_slack_ns,0.006121
ffd-eco1,synth_cells,95502
ffd-eco1,timed_endpoints,74592
ffd-eco1,wire_length_um,1.50643e+06
ffd-eco2,bench_cycles,264569
ffd-eco2,bench_fields_per_kcycle,7025
ffd-eco2,bench_latency_cycles,10
ffd-eco2,cell_area_um2,17318.2
ffd-eco2,core_area_um2,41606.2
ffd-eco2,die_area_um2,43496.7
ffd-eco2,eco_cells_changed,448
ffd-eco2,excepted_endpoints,2884
ffd-eco2,exceptions,12
ffd-eco2,hold_slack_ns,0.001905
ffd-eco2,max_delays_ns,1
ffd-eco2,period_ns,1
ffd-eco2,power_mw,167.068
ffd-eco2,setup_slack_ns,0.007574
ffd-eco2,synth_cells,95554
ffd-eco2,timed_endpoints,74744
ffd-eco2,wire_length_um,1.51633e+06
