name,figure,value
dcu,bench_cycles,10466
dcu,bench_loads_per_cycle,2
dcu,cell_area_um2,825068
dcu,core_area_um2,3.30931e+06
dcu,die_area_um2,3.39024e+06
dcu,excepted_endpoints,2490
dcu,exceptions,12
dcu,hold_slack_ns,-1.29577
dcu,max_delays_ns,57.142
dcu,period_ns,7.142
dcu,power_mw,108.012
dcu,setup_slack_ns,-6.36471
dcu,synth_cells,35651
dcu,timed_endpoints,30486
dcu,wire_length_um,6.96625e+06
