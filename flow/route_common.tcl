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

# SPINE CENTRE AT CHANNEL T
# Channel T's east-west lines cross the spine's north-south traffic in its centre. With the
# layer reserves alone the global routes filled Metal3 there, and the detailed router left 382 of
# its last 523 markers in two 50 um tiles of that box, nearly all on Metal2 (run band_flow). A
# larger reserve on Metal2 and Metal3 over the spine's centre, 150 um clear of each bank, sends
# lines round it.
proc spine_centre_reserve {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set spine_x0 0
    set spine_x1 inf
    set mouth_y0 0
    set mouth_y1 inf
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[string match "u_bank0.*" [$inst getName]]} {
            set spine_x0 [expr {max($spine_x0, [$box xMax])}]
        } else {
            set spine_x1 [expr {min($spine_x1, [$box xMin])}]
        }
        if {[string match "*u_ecc_*" [$inst getName]]} {
            set mouth_y0 [expr {max($mouth_y0, [$box yMax])}]
        } elseif {[string match "*u_tag.*" [$inst getName]]} {
            set mouth_y1 [expr {min($mouth_y1, [$box yMin])}]
        }
    }
    set x0 [expr {$spine_x0 / double($dbu) + 150.0}]
    set x1 [expr {$spine_x1 / double($dbu) - 150.0}]
    set y0 [expr {$mouth_y0 / double($dbu) - 20.0}]
    set y1 [expr {$mouth_y1 / double($dbu) + 20.0}]
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer Metal3 -adjustment 0.45
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer Metal5 -adjustment 0.35
    puts [format "route: spine centre reserve x %.2f-%.2f um, y %.2f-%.2f um" $x0 $x1 $y0 $y1]
}
spine_centre_reserve

# CLOCK NETS FIRST
# The router gives clock nets no precedence. Channel T's branch crossed bank 0's mouth, where
# Metal5, its only east-west layer, was full, so a rip-up moved it round the tag row instead
# (2,189 um for 1,393 um of half-perimeter, 0.33 ns against 0.09 ns estimated). So the clock
# nets above the leaves are routed first on a grid that holds only them, by incremental passes
# in which each signal net is cut down to one pin, and the signal nets and leaf nets are then
# routed round them. With the leaf nets held too, the signal nets through channel T detoured by
# up to 1.7 mm and slow setup read -0.751 ns against -0.021 ns on the tree of a4e0cb1.
# An incremental pass keeps the route of a net whose pins did not move, so each clock net gives
# up one load for a pass and takes it back in the next.
proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set queue {}
    foreach port {clk ring_clk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set nets {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ni {A CLK}} continue
            if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc global_route_clocks_first {report} {
    set block [ord::get_db_block]
    set clock_nets {}
    foreach net [clock_tree_nets] {
        set upper 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && ![regexp {^sg13g2_(buf|inv|slgcp|lgcp|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                set upper 0
            }
        }
        if {$upper} {
            lappend clock_nets $net
        }
    }
    set is_clock [dict create]
    foreach net $clock_nets {
        dict set is_clock $net 1
    }
    # A plain route first gives the router every net. An incremental pass cannot add a net that
    # the router has not seen: after set_nets_to_route with the clock nets alone, the first signal
    # net marked for routing crashed openroad in GlobalRouter::addDirtyNet.
    global_route -congestion_iterations 30 -allow_congestion

    # Clock nets alone
    global_route -start_incremental
    set held {}
    foreach net [$block getNets] {
        if {[dict exists $is_clock $net] || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set iterms [$net getITerms]
        if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
        foreach iterm [lrange $iterms [expr {[llength [$net getBTerms]] ? 0 : 1}] end] {
            $iterm disconnect
            lappend held $iterm $net
        }
    }
    set loads {}
    foreach net $clock_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set load $iterm
            }
        }
        $load disconnect
        lappend loads $load $net
    }
    global_route -end_incremental -congestion_iterations 30 -allow_congestion
    global_route -start_incremental
    foreach {iterm net} $loads {
        $iterm connect $net
    }
    global_route -end_incremental -congestion_iterations 30 -allow_congestion
    puts "route: [llength $clock_nets] clock nets routed on their own, [expr {[llength $held] / 2}] signal pins held off"

    # Signal nets round them
    global_route -start_incremental
    foreach {iterm net} $held {
        $iterm connect $net
    }
    global_route -end_incremental -congestion_iterations 30 -allow_congestion -congestion_report_file $report -verbose
}

# Pins over the slew or capacitance limit, from the check report.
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
