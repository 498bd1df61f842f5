name,figure,value
dcu,bench_cycles,10466
dcu,bench_loads_per_cycle,2
dcu,cell_area_um2,927500
dcu,core_area_um2,3.54461e+06
dcu,die_area_um2,3.62834e+06
dcu,die_aspect_ratio,1.48876
dcu,excepted_endpoints,2518
dcu,exceptions,12
dcu,hold_slack_ns,0.062504
dcu,max_delays_ns,57.142
dcu,period_ns,7.142
dcu,power_mw,92.0589
dcu,setup_slack_ns,-1.43728
dcu,synth_cells,37117
dcu,timed_endpoints,30562
dcu,wire_length_um,6.07329e+06
dcu_eco,bench_cycles,10466
dcu_eco,bench_loads_per_cycle,2
dcu_eco,cell_area_um2,942261
dcu_eco,core_area_um2,3.54461e+06
dcu_eco,die_area_um2,3.62834e+06
dcu_eco,die_aspect_ratio,1.48876
dcu_eco,excepted_endpoints,2526
dcu_eco,exceptions,12
dcu_eco,hold_slack_ns,0.052302
dcu_eco,max_delays_ns,57.142
dcu_eco,moved_cells_pct,0.741387
dcu_eco,period_ns,7.142
dcu_eco,power_mw,92.5214
dcu_eco,setup_slack_ns,-2.15851
dcu_eco,synth_cells,37117
dcu_eco,timed_endpoints,30566
dcu_eco,wire_length_um,6.22188e+06
