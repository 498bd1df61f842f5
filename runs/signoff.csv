name,figure,value
dcu,bench_cycles,10466
dcu,bench_loads_per_cycle,2
dcu,cell_area_um2,905003
dcu,core_area_um2,3.54461e+06
dcu,die_area_um2,3.62834e+06
dcu,die_aspect_ratio,1.48876
dcu,excepted_endpoints,2510
dcu,exceptions,12
dcu,hold_slack_ns,-0.090707
dcu,max_delays_ns,57.142
dcu,period_ns,7.142
dcu,power_mw,92.9511
dcu,setup_slack_ns,-1.11546
dcu,synth_cells,37026
dcu,timed_endpoints,30546
dcu,wire_length_um,5.97625e+06
