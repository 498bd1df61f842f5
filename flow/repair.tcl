# STEP names the session: extract, repair, guide, route or report, in that order.
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "repair"}]
if {$step in {extract report}} {
    set ::corners [list $::env(CORNER)]
}
source flow/settings.tcl
set started [clock seconds]

# The base revision repairs hold only. With slew and setup as well, the round on
# route_firm_tree changed 1,250 nets, whose new routes detoured around the kept wires, and the
# extracted slow setup went from -1.546 to -2.661 ns (runs record *Repair round on the
# routed database*).
if {![info exists ::repair_input]} {
    set ::repair_input $build/route.odb
    set ::repair_output $build/repair.odb
    set ::repair_parasitics $build/repair
    set ::repair_start_spef $build/repair/start_%s.spef
    set ::repair_sdc {}
    set ::repair_slew_margin 20
    set ::repair_setup_options {}
    set ::repair_moved_pct 100.0
    set ::repair_held_types {CLOCK}
    set ::repair_kinds {hold}
    set ::repair_saved_guides 0
    set ::repair_route_buffers 0
    set ::repair_own_guides 0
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

# NEW BUFFERS ON THE OLD ROUTES
# The repair places a new buffer on its net's Steiner tree. It is moved to the nearest point
# of the wire that its net had at the start, outside macros and blockages, so that its nets
# follow the old route. A buffer whose nets are all new takes the old route of the start net
# further up its chain. A buffer farther than ::repair_route_reach from that wire stays where
# the repair put it, since there the old wire detoured: moved without that bound, the new
# buffers of one trial went up to 1,075 um, and a chain of setup buffers on the worst path lost
# 0.09 ns on the global routes.
proc old_route_net {inst depth} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[dict exists $::start_nets [$net getName]] && [$net getWire] ne "NULL"} {
            return $net
        }
    }
    if {$depth < 8} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach term [[$iterm getNet] getITerms] {
                if {[$term isOutputSignal] && ![dict exists $::start_cells [[$term getInst] getName]]} {
                    return [old_route_net [$term getInst] [expr {$depth + 1}]]
                }
            }
        }
    }
    return NULL
}

proc place_on_old_routes {} {
    set block [ord::get_db_block]
    set obstacles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set ::route_targets [dict create]
    set reach [expr {round($::repair_route_reach * [$block getDbUnitsPerMicron])}]
    set distant 0
    set unrouted 0
    set shift 0.0
    foreach inst [$block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} continue
        set inputs 0
        set outputs 0
        foreach iterm [$inst getITerms] {
            incr inputs [$iterm isInputSignal]
            incr outputs [$iterm isOutputSignal]
        }
        if {$inputs != 1 || $outputs != 1} continue
        set net [old_route_net $inst 0]
        if {$net eq "NULL"} {
            incr unrouted
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best {}
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} continue
                set px [expr {min(max($x, [$shape xMin]), [$shape xMax])}]
                set py [expr {min(max($y, [$shape yMin]), [$shape yMax])}]
                set blocked 0
                foreach obstacle $obstacles {
                    lassign $obstacle left bottom right top
                    if {$px >= $left && $px <= $right && $py >= $bottom && $py <= $top} {
                        set blocked 1
                        break
                    }
                }
                if {$blocked} continue
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $px $py]
                }
            }
        }
        if {![llength $best]} {
            incr unrouted
            continue
        }
        lassign $best distance px py
        if {$distance > $reach} {
            incr distant
            continue
        }
        set shift [expr {max($shift, $distance)}]
        $inst setLocation [expr {$px - [$box getDX] / 2}] [expr {$py - [$box getDY] / 2}]
        $inst setPlacementStatus PLACED
        dict set ::route_targets [$inst getName] [list $px $py]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "repair: %d new buffers put on their nets' old routes, up to %.1f um from where the repair placed them, %d farther from them, %d without an old route" \
        [dict size $::route_targets] [expr {double($shift) / $dbu}] $distant $unrouted]
}

# CONSTRAINTS
set legal $::repair_parasitics/legal.odb
set design [dict get [dict create extract $::repair_input repair $::repair_input guide $legal route $legal report $::repair_output] $step]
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
    if {"slew" in $::repair_kinds} {
        repair_design -slew_margin $::repair_slew_margin -cap_margin 15
    }
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    report_round "after slew repair, changed nets estimated"
    elapsed "slew repair"

    if {"setup" in $::repair_kinds} {
        repair_timing -setup -setup_margin 0.05 -repair_tns 100 {*}$::repair_setup_options
    }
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

    if {$::repair_route_buffers} {
        place_on_old_routes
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
    set displacement 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
            dict set changed_cells $name 1
            incr moved
            lassign [lindex [dict get $start_cells $name] 1] x y
            set displacement [expr {max($displacement, abs([lindex [$inst getLocation] 0] - $x) + abs([lindex [$inst getLocation] 1] - $y))}]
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
    set dbu [$block getDbUnitsPerMicron]
    puts [format "repair: largest displacement of a moved cell %.1f um" [expr {double($displacement) / $dbu}]]
    if {$::repair_route_buffers} {
        set off 0
        set total 0
        dict for {name target} $::route_targets {
            set box [[$block findInst $name] getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $target 0]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $target 1])}]
            set off [expr {max($off, $distance)}]
            incr total $distance
        }
        puts [format "repair: buffers on old routes legalized up to %.1f um from them, %.1f um on average" \
            [expr {double($off) / $dbu}] [expr {[dict size $::route_targets] ? double($total) / $dbu / [dict size $::route_targets] : 0}]]
    }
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

# Guide length against half-perimeter, and pins that no guide reaches
proc report_guides {label nets} {
    set count 0
    set length 0
    set half_perimeter 0
    set uncovered 0
    foreach net $nets {
        set boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getBBox]
        }
        if {[llength $pins] < 2} continue
        incr count
        set xs {}
        set ys {}
        foreach pin $pins {
            lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
            lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set covered 0
            foreach box $boxes {
                lassign $box left bottom right top
                if {$left <= [$pin xMax] && $right >= [$pin xMin] && $bottom <= [$pin yMax] && $top >= [$pin yMin]} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                incr uncovered
            }
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set half_perimeter [expr {$half_perimeter + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
        foreach box $boxes {
            lassign $box left bottom right top
            set length [expr {$length + max($right - $left, $top - $bottom) - min($right - $left, $top - $bottom)}]
        }
    }
    puts [format "repair: %s, %d nets, %.0f um of guides on %.0f um of half-perimeter (%.2f), %d pins outside their guides" \
        $label $count [expr {$length / 1000.0}] [expr {$half_perimeter / 1000.0}] \
        [expr {$half_perimeter ? double($length) / $half_perimeter : 0}] $uncovered]
}

# GUIDES WITHOUT THE KEPT WIRES
# Among the kept wires the global router took the changed nets around them, at 1.51 times
# their half-perimeter against 1.10 in the base route, and the ECO round lost about 1.8 ns of
# slow setup on the detours. Their guides therefore come from a session in which no net has a
# wire, under the route stage's own layer reserve, and the route session puts them in place.
set guide_file $::repair_parasitics/torn_guides.txt
if {$step eq "guide"} {
    set torn {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] eq "NULL"} {
            lappend torn $net
        } else {
            odb::dbWire_destroy [$net getWire]
        }
    }
    source flow/route_common.tcl
    global_route -congestion_iterations 30 -allow_congestion
    elapsed "global route without wires"
    report_guides "changed nets without the kept wires" $torn

    # The changed nets are timed on these routes, and every other net on its start parasitics.
    foreach corner $::corners {
        read_spef -corner $corner [format $::repair_start_spef $corner]
    }
    est::set_parasitics_src global_routing
    foreach net $torn {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    report_round "changed nets on the guides without the kept wires, estimated"

    set handle [open $guide_file w]
    foreach net $torn {
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via_layer [$guide getViaLayer]
            lappend guides [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        puts $handle [list [$net getName] $guides]
    }
    close $handle
    exit
}

proc apply_saved_guides {nets} {
    set tech [[ord::get_db] getTech]
    foreach net $nets {
        if {![dict exists $::saved_guides [$net getName]]} {
            utl::error FLW 911 "no saved guides for [$net getName]"
        }
        $net clearGuides
        foreach guide [dict get $::saved_guides [$net getName]] {
            lassign $guide layer via_layer left bottom right top congested jumper term
            set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
            set restored [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $left $bottom $right $top] $congested]
            $restored setIsJumper $jumper
            $restored setIsConnectedToTerm $term
        }
    }
}

# Nets that keep their wires into the route are the untouched ones, and only they are held.
set ::kept_nets [dict create]
set torn {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] eq "NULL"} {
        lappend torn $net
    } else {
        dict set ::kept_nets [$net getName] 1
    }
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
report_guides "changed nets among the kept wires" $torn

# The global route above still sets up the router. The changed nets then take the saved
# guides, which cross the kept wires, so the detailed router has to fit them in.
set ::saved_guides [dict create]
if {$::repair_saved_guides} {
    set handle [open $guide_file]
    foreach line [split [string trim [read $handle]] \n] {
        dict set ::saved_guides [lindex $line 0] [lindex $line 1]
    }
    close $handle
    apply_saved_guides $torn
    report_guides "changed nets on saved guides" $torn
}

# HELD WIRES
# The detailed router also takes up and detours wires of untouched nets beside the changed
# ones, clock nets among them, and neither wire type FIXED nor dont_touch stops it. For each
# detailed route every untouched net of the held kinds that still has its wire is made
# special: its wire is detached and its shapes are copied as special wires, which the router keeps as
# they are. After the route the special wires go and the same wire is attached again. Their
# guides are put aside, since the router stopped on special nets with guides (DRT-0218). The
# router crashed in updateDbAccessPoints at the end of a route with special nets, so access
# points are found by pin_access while no net is special, and the route reads them.
proc hold_wires {} {
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set ::held_wires {}
    set ::held_guides [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni $::repair_held_types || [$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
        if {![dict exists $::kept_nets [$net getName]] || [dict exists $::freed_nets [$net getName]]} continue
        set special [odb::dbSWire_create $net ROUTED]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
                } else {
                    odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        $wire detach
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set ::held_guides $net $guides
        $net clearGuides
        $net setSpecial
        lappend ::held_wires $net $wire
    }
    puts "repair: wires of [expr {[llength $::held_wires] / 2}] nets ($::repair_held_types) held"
}

proc release_wires {} {
    foreach {net wire} $::held_wires {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        $wire attach $net
        foreach guide [dict get $::held_guides $net] {
            lassign $guide layer via_layer left bottom right top congested jumper term
            set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $left $bottom $right $top] $congested]
            $restored setIsJumper $jumper
            $restored setIsConnectedToTerm $term
        }
    }
    set ::held_wires {}
}
set ::freed_nets [dict create]

# Held wires that the router cannot route around are given up: every held net that a marker
# names, or whose shapes touch a marker, is returned.
proc blocking_held_nets {report} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set named [dict create]
    set markers {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {srcs:(.*)} $line -> sources]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                dict set named $name 1
            }
        }
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend markers [list [expr {round(($x1 - 0.2) * $dbu)}] [expr {round(($y1 - 0.2) * $dbu)}] \
                [expr {round(($x2 + 0.2) * $dbu)}] [expr {round(($y2 + 0.2) * $dbu)}]]
        }
    }
    close $handle
    set ::route_markers [llength $markers]
    set ::marker_nets [dict keys $named]

    # Markers are binned on a 10 um grid, since every untouched signal net can be held.
    set bin [expr {10 * $dbu}]
    set binned [dict create]
    foreach marker $markers {
        lassign $marker x1 y1 x2 y2
        for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
            for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
                dict lappend binned $x,$y $marker
            }
        }
    }
    set blocking {}
    foreach {net wire} $::held_wires {
        set touched [dict exists $named [$net getName]]
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {$touched} break
                set left [$box xMin]
                set bottom [$box yMin]
                set right [$box xMax]
                set top [$box yMax]
                for {set x [expr {$left / $bin}]} {$x <= $right / $bin && !$touched} {incr x} {
                    for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin && !$touched} {incr y} {
                        if {![dict exists $binned $x,$y]} continue
                        foreach marker [dict get $binned $x,$y] {
                            lassign $marker x1 y1 x2 y2
                            if {$left <= $x2 && $right >= $x1 && $bottom <= $y2 && $top >= $y1} {
                                set touched 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$touched} {
            lappend blocking $net
        }
    }
    return $blocking
}

source flow/guides.tcl

proc apply_own_guides {nets} {
    set tech [[ord::get_db] getTech]
    set length 0
    foreach net $nets {
        $net clearGuides
        dict for {guide term} [dict get $::own_guides [$net getName]] {
            lassign $guide layer via_layer left bottom right top
            set restored [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
                [odb::new_Rect $left $bottom $right $top] 0]
            $restored setIsConnectedToTerm $term
        }
    }
    if {[llength $nets] || $::own_given_up} {
        puts "repair: [llength $nets] untouched nets routed again on guides from their own wires, $::own_given_up given a new global route"
    }
    set ::own_given_up 0
}

# Untouched nets whose wires go, with the guides from those wires. A net that a marker names
# again after a route on its own guides gets a new global route, as before, so that the route
# still converges. A net that gains a diode always takes its present wire's guides.
proc remove_wires {nets {again 0}} {
    foreach net $nets {
        set name [$net getName]
        if {$::repair_own_guides && [dict exists $::kept_nets $name] && ($again || ![dict exists $::own_guides $name])} {
            dict set ::own_guides $name [own_route_guides $net]
            lappend ::own_routed $net
        } elseif {[dict exists $::own_guides $name]} {
            incr ::own_given_up
        }
        odb::dbWire_destroy [$net getWire]
    }
}
set ::own_guides [dict create]
set ::own_given_up 0
set ::own_routed {}
set ::gcell_grid {}
if {$::repair_own_guides} {
    own_guides_init
}

# A signal net that a marker names loses its wire and gets new guides before the next attempt.
# On route_firm_tree one Metal2 wire of net28656 stayed against the supply's via stack at the
# end of a row through every iteration of the route stage's antenna rounds and of three
# attempts here, since the router's repair only moves the wire within its old guides.
proc reroute_marker_nets {} {
    set block [ord::get_db_block]
    set rerouted {}
    foreach name $::marker_nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] in $::repair_held_types && [dict exists $::kept_nets $name]} continue
        if {[$net getWire] ne "NULL"} {
            lappend rerouted $net
        }
    }
    set ::own_routed {}
    remove_wires $rerouted
    if {[llength $rerouted]} {
        puts "repair: wires of [llength $rerouted] signal nets at markers removed"
        global_route -congestion_iterations 15 -allow_congestion
        set saved {}
        foreach net $rerouted {
            if {[dict exists $::saved_guides [$net getName]]} {
                lappend saved $net
            }
        }
        apply_saved_guides $saved
        apply_own_guides $::own_routed
    }
}

# DETAILED ROUTE
# An untouched pin beside a new cell can lose its access point (DRT-1231). The router's
# output is kept to find those pins, their nets' wires are removed as well, and the route
# runs again. Markers left at held wires stall the router, so the first attempts stop after
# eight iterations, and the held nets at their markers are left free for the next attempt,
# with their wires, so that the router changes them only around the markers.
proc route_changed {} {
    set block [ord::get_db_block]
    set report $::repair_parasitics/route_drc.rpt
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set iterations [expr {$attempt < 3 ? 8 : 20}]
        set failed [catch {tee -variable ::route_output [list pin_access]} message]
        if {!$failed} {
            hold_wires
            set failed [catch {tee -variable ::route_output \
                [list detailed_route -no_pin_access -output_drc $report -droute_end_iter $iterations -verbose 1]} message]
            if {!$failed} {
                set blocking [blocking_held_nets $report]
            }
            release_wires
        }
        if {!$failed} {
            puts "repair: route attempt $attempt left $::route_markers markers, at [llength $blocking] held nets"
            if {!$::route_markers || $attempt == 3} {
                return
            }
            foreach net $blocking {
                dict set ::freed_nets [$net getName] 1
            }
            reroute_marker_nets
            continue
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
# gained a diode lose their wires and get new guides, and the router runs again. Three rounds
# left one net over the ratio on route_new_core, so up to five are run. The ratio margin also
# gave diodes to 36 untouched clock nets, which then lost their wires, so the held wires are
# held through the repair as well. The repair takes the wires of the nets that it gives diodes,
# so with guides from own wires those of the untouched nets in the report are taken first.
for {set round 1} {$round <= 5} {incr round} {
    set violations [check_antennas -report_file $::repair_parasitics/antenna_$round.rpt]
    puts "repair: antenna round $round, $violations nets in violation"
    if {!$violations} break
    set wires [dict create]
    if {$::repair_own_guides} {
        set handle [open $::repair_parasitics/antenna_$round.rpt]
        foreach {line name} [regexp -all -line -inline {^Net: (\S+)} [read $handle]] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net ne "NULL" && [$net getWire] ne "NULL" && [dict exists $::kept_nets [$net getName]]} {
                dict set wires [$net getName] [own_wire_guides $net]
            }
        }
        close $handle
    }
    set statuses [dict create]
    foreach inst [$block getInsts] {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    hold_wires
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    release_wires
    set diodes 0
    set ::own_routed {}
    foreach inst [$block getInsts] {
        if {[dict exists $statuses [$inst getName]]} {
            $inst setPlacementStatus [dict get $statuses [$inst getName]]
            continue
        }
        incr diodes
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getWire] ne "NULL"} {
                remove_wires [list $net] 1
            } elseif {[dict exists $wires [$net getName]]} {
                dict set ::own_guides [$net getName] [own_pin_guides $net [dict get $wires [$net getName]]]
                dict unset wires [$net getName]
                lappend ::own_routed $net
            }
        }
    }
    puts "repair: antenna round $round, $diodes diodes added"
    if {!$diodes} break
    global_route -congestion_iterations 15 -allow_congestion
    apply_own_guides $::own_routed
    route_changed
    elapsed "antenna round $round"
}
puts "repair: [check_antennas -report_file $::repair_parasitics/antenna.rpt] antenna nets left"

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $::repair_output
elapsed "written"
