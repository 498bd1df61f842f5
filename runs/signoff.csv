name,figure,value
dcu,bench_cycles,10466
dcu,bench_loads_per_cycle,2
dcu,cell_area_um2,923007
dcu,core_area_um2,3.54461e+06
dcu,die_area_um2,3.62834e+06
dcu,die_aspect_ratio,1.48876
dcu,excepted_endpoints,2538
dcu,exceptions,12
dcu,hold_slack_ns,-0.213486
dcu,max_delays_ns,57.142
dcu,period_ns,7.142
dcu,power_mw,90.5051
dcu,setup_slack_ns,-3.31497
dcu,synth_cells,37102
dcu,timed_endpoints,30570
dcu,wire_length_um,6.05351e+06
