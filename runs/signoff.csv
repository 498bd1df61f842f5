name,figure,value
dcu,bench_cycles,10507
dcu,bench_loads_per_cycle,2
dcu,cell_area_um2,958215
dcu,core_area_um2,3.54461e+06
dcu,die_area_um2,3.62834e+06
dcu,die_aspect_ratio,1.48876
dcu,excepted_endpoints,2610
dcu,exceptions,12
dcu,hold_slack_ns,0.040309
dcu,max_delays_ns,57.142
dcu,period_ns,7.142
dcu,power_mw,95.8634
dcu,setup_slack_ns,0.324659
dcu,synth_cells,39862
dcu,timed_endpoints,32988
dcu,wire_length_um,6.34811e+06
dcu_eco,bench_cycles,10507
dcu_eco,bench_loads_per_cycle,2
dcu_eco,cell_area_um2,965546
dcu_eco,core_area_um2,3.54461e+06
dcu_eco,die_area_um2,3.62834e+06
dcu_eco,die_aspect_ratio,1.48876
dcu_eco,excepted_endpoints,2610
dcu_eco,exceptions,12
dcu_eco,hold_slack_ns,0.027432
dcu_eco,max_delays_ns,57.142
dcu_eco,moved_cells_pct,0.140895
dcu_eco,period_ns,7.142
dcu_eco,power_mw,96.0476
dcu_eco,setup_slack_ns,0.011465
dcu_eco,synth_cells,39862
dcu_eco,timed_endpoints,32988
dcu_eco,wire_length_um,6.35026e+06
