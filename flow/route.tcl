source flow/settings.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints

# Clock nets keep to Metal4 and Metal5, as the tree was estimated. Signal wires start at
# Metal2: Metal1 holds the cells' pins and rails, and the global routes that it took on a grid
# without overflow left 54,000 markers after the first detailed iteration, most of them shorts
# on Metal1 and Metal2. The detailed router still uses Metal1 to reach pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4

proc report_corners {stage} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# GLOBAL ROUTE
# North-south tracks are scarce, since over the macros only Metal5 is free and it runs
# east-west, so Metal2 and Metal4 keep little in reserve (0.4 and 0.1 left 28% more overflow
# on the first pass).
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global route"

# ANTENNAS
# Diodes go in on the global routes, and their nets are rerouted incrementally before filler
# goes in.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
check_placement

# FILL
# Filler goes in before detailed routing, so the router sees every cell. No decap cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
# Ten iterations at most, so that the stage ends with a database to judge.
puts "route: detailed routing on $threads threads"
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 10 -verbose 1

check_antennas -report_file $build/route_antenna.rpt
write_db $build/route.odb
