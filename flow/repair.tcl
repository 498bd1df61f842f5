# STEP names the session: extract, repair, route or report, in that order.
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "repair"}]
if {$step in {extract report}} {
    set ::corners [list $::env(CORNER)]
}
source flow/settings.tcl
set started [clock seconds]

if {![info exists ::repair_input]} {
    set ::repair_input $build/route.odb
    set ::repair_output $build/repair.odb
    set ::repair_parasitics $build/repair
    set ::repair_start_spef $build/repair/start_%s.spef
    set ::repair_sdc {}
    set ::repair_slew_margin 20
    set ::repair_setup_options {}
    set ::repair_moved_pct 100.0
}
file mkdir $::repair_parasitics

proc report_round {label} {
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        puts [format "%s: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $label $corner \
            [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    }
    # The fanout count of OpenSTA crashed here, so the checks are counted from the report.
    set report $::repair_parasitics/drv.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set counts [dict create slew 0 capacitance 0 fanout 0]
    set kind ""
    foreach line [split [read [set handle [open $report]]] \n][close $handle] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
        if {$kind ne "" && [string match "*VIOLATED*" $line]} {
            dict incr counts $kind
        }
    }
    puts [format "%s: %d slew, %d capacitance and %d fanout violations" $label \
        [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
}

proc elapsed {label} {
    set seconds [expr {[clock seconds] - $::started}]
    puts [format "repair: %s after %d min %02d s" $label [expr {$seconds / 60}] [expr {$seconds % 60}]]
}

# CONSTRAINTS
set legal $::repair_parasitics/legal.odb
set design [dict get [dict create extract $::repair_input repair $::repair_input route $legal report $::repair_output] $step]
read_db $design
set ::clock_tree_built 1
read_constraints
foreach sdc $::repair_sdc {
    read_sdc $sdc
}
set block [ord::get_db_block]

# EXTRACTION AND REPORT
# Extraction annotates every loaded corner alike, so each corner is extracted in a session
# of its own, before the round and again after it.
if {$step eq "extract"} {
    source flow/extract.tcl
    extract_corner $::env(CORNER) [format $::repair_start_spef $::env(CORNER)]
    exit
}
if {$step eq "report"} {
    source flow/extract.tcl
    set corner $::env(CORNER)
    extract_corner $corner $::repair_parasitics/dcu_$corner.spef
    read_spef $::repair_parasitics/dcu_$corner.spef
    report_round "repaired, extracted"
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::repair_parasitics/repaired_${corner}_drv.rpt
    report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
        > $::repair_parasitics/repaired_${corner}_paths.rpt
    exit
}

if {$step eq "repair"} {
    foreach corner $::corners {
        read_spef -corner $corner [format $::repair_start_spef $corner]
    }
    report_round "routed, extracted"
    elapsed "start read"

    # STARTING STATE
    # Filler goes first, so that new cells find room. Every remaining cell's master, place and
    # status are kept to tell the changed cells and nets after the repair.
    remove_fillers
    set start_cells [dict create]
    foreach inst [$block getInsts] {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    set start_nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set start_nets [$net getName] [lsort $pins]
    }

    # REPAIR
    # Every net keeps its extracted parasitics until the resizer changes it, and a changed net is
    # then estimated on its placement Steiner tree. Without a source the resizer times a changed
    # net by the Liberty's wire-load model (EST-0027). The global-routing source, and an
    # incremental global route opened here, stop on routed nets whose guides do not reach every
    # pin (RSZ-0074, GRT-0703).
    est::set_parasitics_src placement

    # Registers keep their masters. A resized register takes its clock net into the new
    # route, and clock nets rerouted so came out at up to 4.8 ns of insertion against 2.3,
    # for a hold WNS of -1.563 ns at the slow corner. Their cells are barred rather than the
    # instances, since buffers cannot be put before a dont_touch instance (RSZ-3006).
    set_dont_use {sg13g2_sdf* sg13g2_df* sg13g2_dl*}
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $::repair_slew_margin -cap_margin 15
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    report_round "after slew repair, changed nets estimated"
    elapsed "slew repair"

    repair_timing -setup -setup_margin 0.05 -repair_tns 100 {*}$::repair_setup_options
    report_round "after setup repair, changed nets estimated"
    elapsed "setup repair"

    repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
    report_round "after hold repair, changed nets estimated"
    elapsed "hold repair"

    # CHANGED CELLS AND NETS
    set changed_cells [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
            dict set changed_cells $name 1
        }
    }

    # LEGALIZATION
    # Only new and resized cells may move, so every other cell is locked while they are legalized.
    foreach inst [$block getInsts] {
        if {![dict exists $changed_cells [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $changed_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
        }
    }
    check_placement

    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
            dict set changed_cells $name 1
            incr moved
        }
    }
    set added 0
    set resized 0
    dict for {name flag} $changed_cells {
        if {![dict exists $start_cells $name]} {
            incr added
        } elseif {[lindex [dict get $start_cells $name] 0] ne [[[$block findInst $name] getMaster] getName]} {
            incr resized
        }
    }
    set removed 0
    dict for {name state} $start_cells {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    set moved_pct [expr {100.0 * $moved / [llength [$block getInsts]]}]
    puts [format "repair: %d cells added, %d resized, %d moved (%.2f%%), %d removed" $added $resized $moved $moved_pct $removed]
    if {$moved_pct > $::repair_moved_pct} {
        utl::error FLW 910 [format "%.2f%% of the cells moved, where at most %.1f%% may" $moved_pct $::repair_moved_pct]
    }

    # Wires go only from nets whose pins changed or whose cells changed or moved.
    set torn {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        set pins {}
        set touched 0
        foreach iterm [$net getITerms] {
            set inst [[$iterm getInst] getName]
            lappend pins $inst/[[$iterm getMTerm] getName]
            if {[dict exists $changed_cells $inst]} {
                set touched 1
            }
        }
        if {!$touched && (![dict exists $start_nets $name] || [dict get $start_nets $name] ne [lsort $pins])} {
            set touched 1
        }
        if {!$touched} continue
        lappend torn $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "repair: [llength $torn] nets to route again"
    write_db $legal
    elapsed "legalization"
    exit
}

# GLOBAL ROUTE
# Only the nets without wires are routed, and the global router counts the kept wires against
# the capacity far above their use, so the route stage's layer reserve is left out. With the
# reserve and 30 congestion iterations, 3,517 changed nets took 1.41 m of guides, some across
# the whole die, and nets of up to 1.07 pF. Without it, 5 iterations left 682 overflow (489 on
# Metal4) and the detailed route stopped at 490 markers, mostly Metal4 shorts. 15 iterations
# left 70 overflow on 1.20 m of guides for 4,115 nets and routed clean. Guides of every net
# from a session without signal wires matched the kept wires so badly that the detailed
# route still had 1,672 markers after seven iterations.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.0
}
global_route -congestion_iterations 15 -allow_congestion
elapsed "global route"

# DETAILED ROUTE
# An untouched pin beside a new cell can lose its access point (DRT-1231). The router's
# output is kept to find those pins, their nets' wires are removed as well, and the route
# runs again, at most three times.
proc route_changed {} {
    set block [ord::get_db_block]
    set route [list detailed_route -output_drc $::repair_parasitics/route_drc.rpt -droute_end_iter 20 -verbose 1]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {tee -variable ::route_output $route} message]} {
            return
        }
        set cleared 0
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $::route_output] {
            set pin [string map {\\ {}} $pin]
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
            odb::dbWire_destroy [[$iterm getNet] getWire]
            incr cleared
        }
        if {!$cleared} {
            error "detailed route stopped: $message"
        }
        puts "repair: route attempt $attempt stopped on pins without access point, wires of $cleared more nets removed"
    }
    error "detailed route did not finish in three attempts"
}
route_changed
elapsed "detailed route"

# ANTENNAS
# Diodes go in beside the violating gates while every other cell stays locked. The nets that
# gained a diode lose their wires and get new guides, and the router runs again. At most
# three rounds.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "repair: antenna round $round, $violations nets in violation"
    if {!$violations} break
    set statuses [dict create]
    foreach inst [$block getInsts] {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    set diodes 0
    foreach inst [$block getInsts] {
        if {[dict exists $statuses [$inst getName]]} {
            $inst setPlacementStatus [dict get $statuses [$inst getName]]
            continue
        }
        incr diodes
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
                odb::dbWire_destroy [[$iterm getNet] getWire]
            }
        }
    }
    puts "repair: antenna round $round, $diodes diodes added"
    if {!$diodes} break
    global_route -congestion_iterations 15 -allow_congestion
    route_changed
    elapsed "antenna round $round"
}
check_antennas -report_file $::repair_parasitics/antenna.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $::repair_output
elapsed "written"
