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
