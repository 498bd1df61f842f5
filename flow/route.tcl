source flow/settings.tcl

# DETOUR CHECK
# A session of its own routes the tree database globally and stops the stage when the overflow
# passes send too many nets round the macro rows.
puts [exec openroad -exit -no_init -no_splash -threads $threads scripts/route_detours.tcl 2>@1]

read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
source flow/route_common.tcl

# GLOBAL ROUTE
global_route_clocks_first $build/route_congestion.rpt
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
global_route_clocks_first $build/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners "repaired on global routes"

# SIZING ON THE GLOBAL ROUTES
# In run route_new_core the global routes still broke the 0.9 ns slew limit at 369 pins, and
# sign-off found 327 (worst 2.721 ns behind a buf_1 on 424 fF): nets that cross a macro row
# run much longer than their placement estimate. Their drivers are sized up here on the global
# routes' parasitics, one size a round, without new cells, so that every net keeps its route;
# the sized cells are then legalized and the placement routed again.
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
                if {[$driver getName] ni $sized && ![[$driver getMaster] isBlock] && [$driver getPlacementStatus] ne "FIRM"} {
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
write_db $build/route_global.odb
