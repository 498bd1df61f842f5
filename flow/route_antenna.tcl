source flow/settings.tcl
read_db $build/route_first.odb
source flow/route_common.tcl
source flow/guides.tcl
own_guides_init

# ANTENNAS ON THE DETAILED WIRES
# Diodes placed on the global routes miss nets whose detailed wires climb otherwise (168 on the
# first route of run mend_flow, 156 of them over the cumulative ratio on Metal4). Each round
# repairs the nets that the routed wires break, places filler again around the new diodes and
# routes once more. The rounds stop when no net breaks the rule, after three rounds, or once a
# round's route leaves no fewer markers than the route before it. The repair round after this
# stage gives new routes to the nets at markers and repeats the antenna repair on the nets left.
#
# Every other cell stays locked while the diodes go in, and a net that gains a diode is routed
# again on guides made from its own wire, with a strip to the diode (flow/guides.tcl). In
# mend_flow, on the repair's own global routes of the 168 nets, the round's route had 10,128
# markers after its first iteration against the 27 that the first route had left, and 1,352
# after six, at about ten minutes an iteration. On those guides the round's route left 6,033, 371, 244 and 83 markers after its
# iterations 0 to 3 (2 to 3 minutes each), and then spent over 40 minutes on one thread in the
# router's next pass, which it runs on the guides' tiles once few markers are left, so the
# round's route ends after iteration 3. The repair round gives the nets at the markers left
# new routes.
proc count_markers {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set markers [count_markers $build/route_drc.rpt]
puts "route: the first route left $markers markers"
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $build/route_antenna_$round.rpt]
    puts "route: antenna round $round, $violations nets in violation"
    if {!$violations} break
    remove_fillers
    set statuses [dict create]
    foreach inst [$block getInsts] {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    # The repair takes the wires of the nets that it gives diodes, so their guides are taken
    # from the wires of every net in the report first.
    set handle [open $build/route_antenna_$round.rpt]
    set wires [dict create]
    foreach {line name} [regexp -all -line -inline {^Net: (\S+)} [read $handle]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            dict set wires [$net getName] [own_wire_guides $net]
        }
    }
    close $handle
    puts "route: antenna round $round, guides taken from the wires of [dict size $wires] nets"
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -diode_only
    set diodes 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $statuses [$inst getName]]} {
            $inst setPlacementStatus [dict get $statuses [$inst getName]]
            continue
        }
        incr diodes
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    set own 0
    set global 0
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            set guides [own_route_guides $net]
            odb::dbWire_destroy [$net getWire]
        } elseif {[dict exists $wires $name]} {
            set guides [own_pin_guides $net [dict get $wires $name]]
        } else {
            incr global
            continue
        }
        $net clearGuides
        dict for {guide term} $guides {
            lassign $guide layer via_layer left bottom right top
            set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
                [odb::new_Rect $left $bottom $right $top] 0]
            $made setIsConnectedToTerm $term
        }
        incr own
    }
    puts "route: antenna round $round, $diodes diodes on [dict size $nets] nets, $own routed again on guides from their own wires, $global without a wire kept the repair's global route"
    if {!$diodes} break
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route -output_drc $build/route_drc_antenna_$round.rpt -droute_end_iter 3 -verbose 1 \
        -drc_report_iter_step 1
    set left [detailed_route_num_drvs]
    puts "route: antenna round $round left $left markers, the route before it $markers"
    if {$left >= $markers} break
    set markers $left
}

check_antennas -report_file $build/route_antenna.rpt
write_db $build/route.odb
