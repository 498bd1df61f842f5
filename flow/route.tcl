source flow/settings.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints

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

# REPAIR AFTER GLOBAL ROUTING
# The global routes run longer than the placement's estimates, most of all where a bank's
# cells drive across a macro row. Slew and capacitance are repaired with a margin, which also
# keeps data nets near the ECO revision's 0.6 ns, then setup and hold, as after the tree.
# Hold is repaired with a margin of 0.12 ns: with 0.03 ns, run route_new_core missed hold at
# sign-off by up to 0.091 ns at the fast corner, so the estimates read those paths about
# 0.12 ns better than the extraction.
# Incremental global routing around the repair stopped with GRT-0229 (an edge whose usage had
# wrapped below zero), so the repair works on the calibrated placement estimates, with a setup
# margin for the 0.18 ns by which they read the worst paths better than the extraction, and the
# placement is then routed again from scratch in about a minute. scan_en and test_mode switch
# in test, so their nets are repaired with the case analysis lifted, as at placement.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 30 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]
# No new buffers in the setup repair: in route_sized its buffering left a chain of 37 buf_1
# (5.4 ns) on the worst path.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering
repair_timing -hold -hold_margin 0.12 -max_buffer_percent 10
detailed_placement
check_placement
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/route_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_corners "repaired on global routes"

# SIZING ON THE GLOBAL ROUTES
# In run route_new_core the global routes still broke the 0.9 ns slew limit at 369 pins, and
# sign-off found 327 (worst 2.721 ns behind a buf_1 on 424 fF): nets that cross a macro row
# run much longer than their placement estimate. Their drivers are sized up here on the global
# routes' parasitics, one size a round, without new cells, so that every net keeps its route;
# the sized cells are then legalized and the placement routed again.
proc slew_violators {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set pins {}
    set in_file [open $report]
    while {[gets $in_file line] >= 0} {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $in_file
    return [lsort -unique $pins]
}
proc larger_master {master} {
    if {![regexp {^(sg13g2_[a-z0-9_]+?)_([0-9]+)$} [$master getName] -> family size]} {
        return ""
    }
    if {[regexp {^sg13g2_(s?dfrbp|s?dfrbpq|s?lgcp|dlygate|antenna|fill|tie)} $family]} {
        return ""
    }
    foreach larger {2 4 8} {
        if {$larger > $size} {
            set found [[ord::get_db] findMaster ${family}_$larger]
            if {$found ne "NULL" && $found ne ""} {
                return $found
            }
        }
    }
    return ""
}
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators $build/route_drv_sizing_$round.rpt]
    set sized {}
    foreach pin $pins {
        set slash [string last / $pin]
        if {$slash < 0} continue
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || $inst eq ""} continue
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] eq "CLOCK"} continue
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
                if {[$driver getName] ni $sized && ![[$driver getMaster] isBlock]} {
                    set master [larger_master [$driver getMaster]]
                    if {$master ne ""} {
                        $driver swapMaster $master
                        lappend sized [$driver getName]
                    }
                }
            }
        }
    }
    puts "route: sizing round $round, [llength $pins] pins over a limit, [llength $sized] drivers sized up"
    if {[llength $sized] == 0} break
}
detailed_placement
check_placement
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/route_congestion_sized.rpt -verbose
estimate_parasitics -global_routing
report_corners "sized on global routes"

# BUFFERS ON THE GLOBAL ROUTES
# Sizing leaves the nets whose drivers have no larger size: bank gates into the lookup units
# and scan flops over a macro row. Those get buffers on the global routes' parasitics, hold is
# repaired once more on the same parasitics, and the placement is routed again. On the tree of
# 0a7ff8e this took the violators from 143 to 35 and fast hold from -0.016 to 0.007 ns, for
# 0.04 ns of slow setup (runs/clock_tree_firm.rst).
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
detailed_placement
check_placement
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/route_congestion_buffered.rpt -verbose
estimate_parasitics -global_routing
report_corners "buffered on global routes"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_drv.rpt

# ANTENNAS
# Diodes go in on the global routes, and their nets are rerouted incrementally before filler
# goes in.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement

# FILL
# Filler goes in before detailed routing, so the router sees every cell. No decap cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTE
# Fourteen iterations at most, so that the stage ends with a database to judge. The last run
# still lost 60% of its markers an iteration when it stopped at ten.
puts "route: detailed routing on $threads threads"
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 14 -verbose 1

# ANTENNAS ON THE DETAILED WIRES
# Diodes placed on the global routes missed 122 nets whose detailed wires climb otherwise. Each
# round repairs the nets that the routed wires break, places filler again around the new diodes
# and routes once more, until no net breaks the rule or three rounds have run.
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $build/route_antenna_$round.rpt]} break
    remove_fillers
    set diodes [repair_antennas sg13g2_antennanp -ratio_margin 20]
    puts "route: antenna round $round, repair returned $diodes"
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 14 -verbose 1
}

check_antennas -report_file $build/route_antenna.rpt
write_db $build/route.odb
