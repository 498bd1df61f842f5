name,figure,value
dcu,bench_cycles,10466
dcu,bench_loads_per_cycle,2
dcu,cell_area_um2,869889
dcu,core_area_um2,3.33833e+06
dcu,die_area_um2,3.4196e+06
dcu,excepted_endpoints,2510
dcu,exceptions,12
dcu,hold_slack_ns,0.004921
dcu,max_delays_ns,57.142
dcu,period_ns,7.142
dcu,power_mw,90.5428
dcu,setup_slack_ns,-1.1344
dcu,synth_cells,37026
dcu,timed_endpoints,30546
dcu,wire_length_um,5.8341e+06
