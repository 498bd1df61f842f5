source flow/settings.tcl
read_db $build/route_global.odb
set ::clock_tree_built 1
read_constraints
source flow/route_common.tcl

# The sized placement is routed globally again in a session of its own. Buffering on the global
# routes in the session that had repaired on the placement estimates stopped with EST-0104
# (inconsistent parasitics state).
global_route_clocks_first $build/route_congestion_sized.rpt
estimate_parasitics -global_routing
report_corners "sized on global routes"

# BUFFERS ON THE GLOBAL ROUTES
# Sizing leaves the nets whose drivers have no larger size: bank gates into the lookup units
# and scan flops over a macro row. Those get buffers on the global routes' parasitics, hold is
# repaired once more on the same parasitics, and the placement is routed again. On a trial
# tree this took the violators from 143 to 35 and fast hold from -0.016 to 0.007 ns, for
# 0.04 ns of slow setup (runs record Tree cells held, wide tree nets and repair without buffer
# chains, section Trials at the global routes).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement
global_route_clocks_first $build/route_congestion_buffered.rpt
estimate_parasitics -global_routing
report_corners "buffered on global routes"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_drv.rpt

# ANTENNAS
# Diodes go in on the global routes, and their nets are rerouted incrementally before filler
# goes in. The ratio margin has no effect on this repair: on the sized placement 20 and 40 found
# the same 376 nets and placed the same 313 diodes and jumpers on 213 nets.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement

# FILL
# Filler goes in before detailed routing, so the router sees every cell. No decap cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
# Fourteen iterations at most, so that the stage ends with a database to judge. The last run
# still lost 60% of its markers an iteration when it stopped at ten. A marker report after each
# iteration shows where a slow route stalls (make route-markers).
puts "route: detailed routing on $threads threads"
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 14 -verbose 1 -drc_report_iter_step 1
# The first route's result is the stage's database; the antenna rounds read it in a session
# of their own (flow/route_antenna.tcl).
write_db $build/route_first.odb
