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

# LONG ROUTES
# The last global route sends some nets round the crowded channels, and their guides then read
# over the slew limit, while the Steiner trees by which repair_design places its buffers are
# short enough. In run mend_route the 22 pins over a limit here held every net that sign-off
# found over 0.9 ns (u_lookup0.way_check[29] read 0.58 ns on the sized global routes, 1.57 ns
# here and 1.46 ns at sign-off, on 2.0 mm of wire for 0.6 mm between its pins). Each such net gets
# a buffer half-way along its guides from its driver to its farthest load, outside the macros, and
# only the changed nets are routed again, for up to three rounds. Routed again from scratch, the
# placement sent as many other nets round the channels as had been split, and a buffer half-way
# between the pins left both halves to detour again.
proc inside_macro {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Distance from a point to a guide box {x0 y0 x1 y1 level}.
proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    return [expr {max(0.0, $x0 - $x, $x - $x1) + max(0.0, $y0 - $y, $y - $y1)}]
}

# Point half-way along the net's guides from one point to another, at the centre of the first
# guide from there on that lies outside the macros, or "" if the guides do not join the two.
proc route_midpoint {net from_x from_y to_x to_y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [[$guide getLayer] getRoutingLevel]]
    }
    if {![llength $boxes]} {
        return ""
    }
    set ends {}
    foreach {x y} [list $from_x $from_y $to_x $to_y] {
        set best 0
        for {set i 1} {$i < [llength $boxes]} {incr i} {
            if {[box_distance [lindex $boxes $i] $x $y] < [box_distance [lindex $boxes $best] $x $y]} {
                set best $i
            }
        }
        lappend ends $best
    }
    lassign $ends start goal

    # Guides join where they touch on the same or the next layer.
    set parent [dict create $start -1]
    set queue [list $start]
    while {[llength $queue] && ![dict exists $parent $goal]} {
        set queue [lassign $queue current]
        lassign [lindex $boxes $current] a0 b0 a1 b1 level
        for {set i 0} {$i < [llength $boxes]} {incr i} {
            if {[dict exists $parent $i]} continue
            lassign [lindex $boxes $i] c0 d0 c1 d1 other
            if {abs($level - $other) <= 1 && $c0 <= $a1 && $a0 <= $c1 && $d0 <= $b1 && $b0 <= $d1} {
                dict set parent $i $current
                lappend queue $i
            }
        }
    }
    if {![dict exists $parent $goal]} {
        return ""
    }
    set path {}
    for {set i $goal} {$i >= 0} {set i [dict get $parent $i]} {
        set path [linsert $path 0 $i]
    }
    set lengths [lmap i $path {lassign [lindex $boxes $i] x0 y0 x1 y1; expr {max($x1 - $x0, $y1 - $y0)}}]
    set half [expr {[tcl::mathop::+ 0.0 {*}$lengths] / 2}]
    set walked 0.0
    set middle 0
    foreach length $lengths {
        set walked [expr {$walked + $length}]
        if {$walked >= $half} break
        incr middle
    }
    set order [concat [lrange $path $middle end] [lreverse [lrange $path 0 [expr {$middle - 1}]]]]
    foreach i $order {
        lassign [lindex $boxes $i] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        if {![inside_macro $x $y]} {
            return [list $x $y]
        }
    }
    return ""
}

proc pin_point {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A net is split where a pin reads over 0.6 ns on the guides, not only over the limit. With the
# 0.9 ns limit as the bar, the extraction of run long_route's first route still read up to 1.53 ns
# on nets that the guides had put under it (u_lookup0.entry[34], 2.1 mm of wire for 0.55 mm
# between its pins), as the coupling in the crowded channels comes on top of the estimate.
set long_route_slew 0.6
proc long_route_nets {report} {
    set block [ord::get_db_block]
    set pins [slew_violators $report]
    foreach pin [get_pins -of_objects [get_cells *]] {
        if {[get_property $pin slew_max] > $::long_route_slew && ![llength [get_property $pin clocks]]} {
            lappend pins [get_full_name $pin]
        }
    }
    set nets {}
    foreach pin [lsort -unique $pins] {
        # The report gives names without the database's escapes.
        set slash [string last / $pin]
        set name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
        set inst [$block findInst $name]
        if {$slash < 0 || $inst eq "NULL"} {
            utl::error FLW 2 "no instance for $pin among the pins over the bar"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}

proc split_net {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
        puts "route: [$net getName] has no cell driver and keeps its route"
        return 0
    }
    lassign [pin_point $driver] driver_x driver_y
    set distances {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [pin_point $iterm] x y
        lappend distances [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y]
    }
    set distances [lsort -real -decreasing -index 0 $distances]
    lassign [lindex $distances 0] farthest far_iterm far_x far_y
    set location [route_midpoint $net $driver_x $driver_y $far_x $far_y]
    if {$location eq ""} {
        puts "route: [$net getName] has no guides from its driver to [[$far_iterm getInst] getName] and keeps its route"
        return 0
    }

    # The buffer takes the farthest load and every load nearer to it than to the driver.
    lassign $location buffer_x buffer_y
    set far {}
    foreach item $distances {
        lassign $item distance iterm x y
        if {$iterm eq $far_iterm || abs($x - $buffer_x) + abs($y - $buffer_y) < $distance} {
            lappend far [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $far -location $location \
        -buffer_name long_route -net_name long_route_net
    return 1
}

# Buffers cannot go in on the global routes' parasitics (EST-0104), so the placement estimate
# stands in while they are inserted.
for {set round 1} {$round <= 3} {incr round} {
    set nets [long_route_nets $build/route_drv_long_$round.rpt]
    if {![llength $nets]} break
    global_route -start_incremental
    estimate_parasitics -placement
    set split 0
    foreach net $nets {
        incr split [split_net $net]
    }
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
    puts "route: long-route round $round, [llength $nets] nets over a limit or $long_route_slew ns, $split split"
    report_corners "long routes split, round $round"
}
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
