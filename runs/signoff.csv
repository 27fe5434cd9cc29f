name,figure,value
ffd,bench_cycles,12003
ffd,bench_fields_per_kcycle,7048
ffd,bench_latency_cycles,10
ffd,cell_area_um2,16702
ffd,core_area_um2,41334.7
ffd,die_area_um2,43217
ffd,excepted_endpoints,2814
ffd,exceptions,12
ffd,hold_slack_ns,0.002791
ffd,max_delays_ns,1
ffd,period_ns,1
ffd,power_mw,166.508
ffd,setup_slack_ns,0.020594
ffd,synth_cells,90663
ffd,timed_endpoints,75392
ffd,wire_length_um,1.37819e+06
ffd-eco1,bench_cycles,12003
ffd-eco1,bench_fields_per_kcycle,7048
ffd-eco1,bench_latency_cycles,10
ffd-eco1,cell_area_um2,16710.9
ffd-eco1,core_area_um2,41334.7
ffd-eco1,die_area_um2,43217
ffd-eco1,eco_cells_changed,71
ffd-eco1,excepted_endpoints,2814
ffd-eco1,exceptions,12
ffd-eco1,hold_slack_ns,0.00279
ffd-eco1,max_delays_ns,1
ffd-eco1,period_ns,1
ffd-eco1,power_mw,166.438
ffd-eco1,setup_slack_ns,0.021896
ffd-eco1,synth_cells,90619
ffd-eco1,timed_endpoints,75424
ffd-eco1,wire_length_um,1.37975e+06
ffd-eco2,bench_cycles,12003
ffd-eco2,bench_fields_per_kcycle,7048
ffd-eco2,bench_latency_cycles,10
ffd-eco2,cell_area_um2,16756.9
ffd-eco2,core_area_um2,41334.7
ffd-eco2,die_area_um2,43217
ffd-eco2,eco_cells_changed,387
ffd-eco2,excepted_endpoints,2814
ffd-eco2,exceptions,12
ffd-eco2,hold_slack_ns,0.001847
ffd-eco2,max_delays_ns,1
ffd-eco2,period_ns,1
ffd-eco2,power_mw,166.465
ffd-eco2,setup_slack_ns,0.023367
ffd-eco2,synth_cells,90436
ffd-eco2,timed_endpoints,75592
ffd-eco2,wire_length_um,1.3871e+06
