# Clock nets keep to Metal4 and Metal5, as the tree was built. Signal wires start at
# Metal2: Metal1 holds the cells' pins and rails, and the global routes that it took on a grid
# without overflow left 54,000 markers after the first detailed iteration, most of them shorts
# on Metal1 and Metal2. The detailed router still uses Metal1 to reach pins.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

proc report_corners {stage} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
}

# GLOBAL ROUTE LAYERS
# North-south tracks are scarce, since over the macros only Metal5 is free and it runs
# east-west, so Metal2 and Metal4 keep little in reserve. On the sized placement every larger
# reserve that routed without overflow paid in detours: Metal2 at 0.3 took slow setup from
# -0.677 to -0.809 ns and fast hold from -0.276 to -0.326 ns, and 0.4, 0.4, 0.1 and 0.1 on
# Metal2 to Metal5 took them to -3.014 and -0.635 ns. With 0.65, 0.5, 0.15 and 0.15 the router
# was still removing overflow after 19 congestion iterations.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1
