# OWN ROUTES AS GUIDES
# Guides made from a net's own detailed wire, for a net whose wire is removed and routed again:
# the repair round's untouched nets that lose their wires, and the nets that gain a diode in the
# route stage's antenna rounds.
#
# In eco_old_routes 158 untouched nets grew by more than 50 um, 38.4 mm in all, and 157 of them
# had lost their wires in this step: 147 (35.4 mm) at the markers of a route attempt and 10
# (3.0 mm) to a diode. The global route among the kept wires then sent them round the changed
# nets, as it did the changed nets themselves, and _07255_ on the worst path went from 91 to
# 635 um. Only one net (net22569, 67 um) grew within its own guides. So an untouched net that
# loses its wire is given guides made from that wire instead: each segment's gcells and one
# more on either side, on its own layer and the layers next to it, each via's gcells, and a
# strip to any pin that the wire did not reach. Without the extra gcell, 147 such nets put back
# among the changed nets of eco_old_routes still had 576 markers after seven iterations (2,968
# after the first), so the router needs room to step aside.
set ::own_margin 1
proc gcell_box {left bottom right top} {
    lassign $::gcell_grid x_origin y_origin step x_max y_max
    set margin [expr {$::own_margin * $step}]
    set left [expr {max($x_origin, $x_origin + (($left - $x_origin) / $step) * $step - $margin)}]
    set bottom [expr {max($y_origin, $y_origin + (($bottom - $y_origin) / $step) * $step - $margin)}]
    set right [expr {min($x_max, $x_origin + (($right - $x_origin) / $step + 1) * $step + $margin)}]
    set top [expr {min($y_max, $y_origin + (($top - $y_origin) / $step + 1) * $step + $margin)}]
    return [list $left $bottom $right $top]
}

# The guides of a net's own wire, and the boxes of its segments and vias.
proc own_wire_guides {net} {
    set tech [[ord::get_db] getTech]
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set guides [dict create]
    set boxes {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [odb::dbWirePathShape_point_get $path_shape]
                set box [gcell_box [$point getX] [$point getY] [$point getX] [$point getY]]
                set term [expr {[[$via getBottomLayer] getRoutingLevel] < $::min_signal_level}]
                dict set guides [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}$box] $term
                lappend boxes $box
                continue
            }
            set box [gcell_box [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set level [[$shape getTechLayer] getRoutingLevel]
            for {set step -1} {$step <= 1} {incr step} {
                set layer [expr {$level + $step}]
                if {$layer < $::min_signal_level || $layer > $::max_signal_level} continue
                set name [[$tech findRoutingLayer $layer] getName]
                dict set guides [list $name $name {*}$box] 0
                if {$layer < $::max_signal_level} {
                    dict set guides [list $name [[$tech findRoutingLayer [expr {$layer + 1}]] getName] {*}$box] 0
                }
            }
            lappend boxes $box
        }
    }

    return [list $guides $boxes]
}

# Guides of a net's wire, taken by own_wire_guides, with a strip to each pin that the wire did
# not reach, such as a new diode.
proc own_pin_guides {net wire_guides} {
    set tech [[ord::get_db] getTech]
    lassign $wire_guides guides boxes
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
    }
    set lower [[$tech findRoutingLayer $::min_signal_level] getName]
    set upper [[$tech findRoutingLayer [expr {$::min_signal_level + 1}]] getName]
    set pin_layer [[$tech findRoutingLayer [expr {$::min_signal_level - 1}]] getName]
    foreach pin $pins {
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set best {}
        foreach box $boxes {
            lassign $box left bottom right top
            set px [expr {min(max($x, $left), $right)}]
            set py [expr {min(max($y, $bottom), $top)}]
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $px $py]
            }
        }
        if {[llength $best] && [lindex $best 0] == 0} continue
        set pin_box [gcell_box $x $y $x $y]
        dict set guides [list $pin_layer $lower {*}$pin_box] 1
        if {![llength $best]} continue
        lassign $best distance px py
        set strip [gcell_box [expr {min($x, $px)}] [expr {min($y, $py)}] [expr {max($x, $px)}] [expr {max($y, $py)}]]
        dict set guides [list $lower $lower {*}$strip] 0
        dict set guides [list $upper $upper {*}$strip] 0
        dict set guides [list $lower $upper {*}$strip] 0
    }
    return $guides
}

proc own_route_guides {net} {
    return [own_pin_guides $net [own_wire_guides $net]]
}

# The gcell grid and the signal layers that the guides use.
proc own_guides_init {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
        utl::error FLW 912 "no gcell grid for guides from own wires"
    }
    set die [$block getDieArea]
    set ::gcell_grid [list [lindex [$grid getGridX] 0] [lindex [$grid getGridY] 0] \
        [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}] [$die xMax] [$die yMax]]
    set ::min_signal_level [[[[ord::get_db] getTech] findLayer Metal2] getRoutingLevel]
    set ::max_signal_level [[[[ord::get_db] getTech] findLayer Metal5] getRoutingLevel]
}
