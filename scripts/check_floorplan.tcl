set design $::env(DESIGN)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {![file exists $design]} {
    puts "FAIL input: $design does not exist"
    exit 1
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach size {256x64 256x48 256x16} {
        read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    }
    read_def $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {passed target text} {
    if {$passed} {
        puts "pass $target: $text"
    } else {
        puts "FAIL $target: $text"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

# PIN ORDER
# Each line of the pin order file holds an edge, a layer, the centre of its first pin and the
# pitch in um, and port patterns. A port takes the first pattern that matches it, and the ports
# of one pattern follow in dictionary order of name and bit.
set die [$block getDieArea]
set pin_order [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "constraints/pin_order.txt"}]
set order_problems {}
set order_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]]
set order_slots [dict create]
if {[catch {open $pin_order} handle]} {
    lappend order_problems "$pin_order cannot be read"
} else {
    set line_number 0
    while {[gets $handle line] >= 0} {
        incr line_number
        set fields [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
        if {![llength $fields]} continue
        lassign $fields edge layer start pitch
        set patterns [lrange $fields 4 end]
        if {$edge ni {north south west} || [[ord::get_db_tech] findLayer $layer] eq "NULL"
            || ![string is double -strict $start] || ![string is double -strict $pitch] || ![llength $patterns]} {
            lappend order_problems "line $line_number of $pin_order is not 'edge layer start_um pitch_um pattern ...'"
            continue
        }
        set position $start
        foreach pattern $patterns {
            set matched 0
            set taken {}
            foreach name $order_ports {
                if {$name ne $pattern && ![string match $pattern $name]} continue
                incr matched
                if {[dict exists $order_slots $name]} {
                    # A port named outright after a pattern took it is listed twice.
                    if {$name eq $pattern} {
                        lappend order_problems "$name is listed twice, on lines [lindex [dict get $order_slots $name] 0] and $line_number"
                    }
                    continue
                }
                dict set order_slots $name [list $line_number $edge $layer $position]
                set position [expr {$position + $pitch}]
                lappend taken $name
            }
            if {!$matched} {
                lappend order_problems "pattern $pattern on line $line_number matches no port"
            } elseif {![llength $taken] && $pattern ni $order_ports} {
                lappend order_problems "pattern $pattern on line $line_number takes no port, earlier patterns took all its matches"
            }
        }
    }
    close $handle
}

set tolerance [expr {0.005 * $dbu + 1e-6}]
set in_place 0
foreach name $order_ports {
    if {![dict exists $order_slots $name]} {
        lappend order_problems "$name is missing from $pin_order"
        continue
    }
    lassign [dict get $order_slots $name] line_number edge layer position
    set bterm [$block findBTerm $name]
    set pins [$bterm getBPins]
    if {![llength $pins] || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend order_problems "$name is not placed (line $line_number)"
        continue
    }
    set problems_before [llength $order_problems]
    foreach pin $pins {
        set box [$pin getBBox]
        foreach shape [$pin getBoxes] {
            set shape_layer [[$shape getTechLayer] getName]
            if {$shape_layer ne $layer} {
                lappend order_problems "$name is on $shape_layer, line $line_number gives $layer"
            }
        }
        set on_edge [expr {
            $edge eq "north" ? [$box yMax] == [$die yMax] :
            $edge eq "south" ? [$box yMin] == [$die yMin] : [$box xMin] == [$die xMin]}]
        if {!$on_edge} {
            lappend order_problems [format "%s is not on the %s edge of the die (box %.3f %.3f %.3f %.3f um, line %d)" \
                $name $edge [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $line_number]
        }
        set centre [expr {$edge eq "west" ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
        if {abs($centre - $position * $dbu) > $tolerance} {
            lappend order_problems [format "%s is off its position by %.3f um, at %.3f um where line %d gives %.3f um" \
                $name [um [expr {$centre - $position * $dbu}]] [um $centre] $line_number $position]
        }
    }
    if {[llength $order_problems] == $problems_before} {
        incr in_place
    }
}

foreach problem [lrange $order_problems 0 29] {
    puts "FAIL pin order: $problem"
}
if {[llength $order_problems] > 30} {
    puts "FAIL pin order: [expr {[llength $order_problems] - 30}] more problems not shown"
}
verdict [expr {![llength $order_problems] && [llength $order_ports]}] "pin order" \
    "$in_place of [llength $order_ports] ports on the edge, layer and position that $pin_order gives"

# The hand-off reads only the pin order of a routed database.
if {[info exists ::env(PIN_ORDER_ONLY)]} {
    exit [expr {$failures > 0}]
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
verdict [expr {abs($ratio - 1.5) <= 0.03}] outline [format "core %.1f x %.1f um, ratio %.3f (3:2 within 2%%)" $core_width $core_height $ratio]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {abs($utilization - 53.0) <= 5.0}] utilization [format "%.1f%% of the core (53%% within 5 points)" $utilization]

# MACROS
# Per bank, from north to south: way 0 low R0, way 1 low MX, tag R0, ECC MX, way 0 high R0,
# way 1 high MX. Pins (on the R0 bottom edge) then face the channel of their pair.
verdict [expr {[llength $macros] == 14}] macros "[llength $macros] macros (14 planned)"
set roles {
    data_way0_low {RM_IHPSG13_1P_256x64_c2_bm_bist {way0 low} R0 0}
    data_way1_low {RM_IHPSG13_1P_256x64_c2_bm_bist {way1 low} MX 1}
    tag {RM_IHPSG13_1P_256x48_c2_bm_bist {} R0 2}
    ecc_way0 {RM_IHPSG13_1P_256x16_c2_bm_bist {way0} MX 3}
    ecc_way1 {RM_IHPSG13_1P_256x16_c2_bm_bist {way1} MX 3}
    data_way0_high {RM_IHPSG13_1P_256x64_c2_bm_bist {way0 high} R0 4}
    data_way1_high {RM_IHPSG13_1P_256x64_c2_bm_bist {way1 high} MX 5}
}
set row_boxes [dict create]
set bank_boxes [dict create]
foreach bank {0 1} {
    dict for {role spec} $roles {
        lassign $spec master_name words orientation row
        set found {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] ne $master_name || ![string match "*bank$bank*" [$inst getName]]} continue
            set matched 1
            foreach word $words {
                if {![string match "*$word*" [$inst getName]]} {
                    set matched 0
                }
            }
            if {$matched} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            verdict 0 orientation "bank $bank $role: [llength $found] macros match"
            continue
        }
        set inst [lindex $found 0]
        set box [$inst getBBox]
        verdict [expr {[$inst getOrient] eq $orientation}] orientation "[$inst getName] is [$inst getOrient] ($orientation planned)"
        dict set row_boxes $bank $row [list [um [$box yMin]] [um [$box yMax]]]
        dict lappend bank_boxes $bank [um [$box xMin]] [um [$box xMax]]
    }
}

# Rows pair across channels of about 110 um and meet back to back 10 um apart.
foreach bank [dict keys $row_boxes] {
    set rows [dict get $row_boxes $bank]
    if {[dict size $rows] != 6} continue
    foreach {upper lower kind low high} {0 1 channel 105 115 1 2 back-to-back 9 12 2 3 channel 105 115 3 4 back-to-back 9 12 4 5 channel 105 115} {
        set gap [expr {[lindex [dict get $rows $upper] 0] - [lindex [dict get $rows $lower] 1]}]
        verdict [expr {$gap >= $low && $gap <= $high}] stack [format "bank %d rows %d and %d: %s of %.1f um (%s to %s)" $bank $upper $lower $kind $gap $low $high]
    }
}
if {[dict exists $bank_boxes 0] && [dict exists $bank_boxes 1]} {
    set spine [expr {[tcl::mathfunc::min {*}[dict get $bank_boxes 1]] - [tcl::mathfunc::max {*}[dict get $bank_boxes 0]]}]
    verdict [expr {$spine >= 400}] spine [format "%.1f um between the even bank (west) and the odd bank (east), 400 at least" $spine]
}

# KEEP-OUTS
# No row lies under a macro or within 5 um of it, and the channel side keeps rows within 20 um.
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [expr {round(5 * $dbu)}]
    set nearest_pin_side 1e9
    set pins_down [expr {[$inst getOrient] eq "R0"}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        if {[$row_box yMin] < [$box yMax] + $keep_out && [$row_box yMax] > [$box yMin] - $keep_out} {
            verdict 0 halo "row [$row getName] lies within 5 um of [$inst getName]"
        }
        set distance [expr {$pins_down ? [$box yMin] - [$row_box yMax] : [$row_box yMin] - [$box yMax]}]
        if {$distance >= 0 && $distance < $nearest_pin_side} {
            set nearest_pin_side $distance
        }
    }
    verdict [expr {[um $nearest_pin_side] <= 20.0}] halo [format "%s: nearest row on the pin side %.1f um away (20 at most)" [$inst getName] [um $nearest_pin_side]]
}

set hard_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] < 100 && [$blockage getMaxDensity] > 0} continue
    incr hard_blockages
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
            verdict 0 blockage "[$inst getName] lies in the blockage beside a tag or ECC row"
        }
    }
}
verdict [expr {$hard_blockages >= 4}] blockage "$hard_blockages placement blockages beside the tag and ECC rows (4 planned)"

# PIN SIDES
# North: ld*, st_*, clk, rst_n. South: fill_*, evict_*. West: ring_*, mbist_*, scan_*, test_mode.
set die [$block getDieArea]
set sides {ld* north st_* north clk north rst_n north fill_* south evict_* south ring_* west mbist_* west scan_* west test_mode west}
set wrong 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {$expected eq "" && [string match $pattern $name]} {
            set expected $side
        }
    }
    set actual unplaced
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] >= [$die yMax]} {
                set actual north
            } elseif {[$box yMin] <= [$die yMin]} {
                set actual south
            } elseif {[$box xMin] <= [$die xMin]} {
                set actual west
            } elseif {[$box xMax] >= [$die xMax]} {
                set actual east
            } else {
                set actual inside
            }
            if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                verdict 0 "routing layers" "port $name is on $layer"
            }
        }
    }
    if {$actual ne $expected} {
        verdict 0 "pin side" "$name is on the [expr {$actual eq "" ? "no" : $actual}] side ([expr {$expected eq "" ? "no prefix" : $expected}] planned)"
        incr wrong
    }
}
verdict [expr {$wrong == 0 && $signal_pins > 0}] "pin side" "[expr {$signal_pins - $wrong}] of $signal_pins ports on their planned edge"

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5 in the flow's settings.
set settings [read [set handle [open flow/settings.tcl]]][close $handle]
set signal_range ""
set clock_range ""
regexp {set_routing_layers -signal (\S+) -clock (\S+)} $settings -> signal_range clock_range
verdict [expr {$signal_range eq "Metal1-Metal5" && $clock_range eq "Metal1-Metal5"}] "routing layers" \
    "signals $signal_range, clocks $clock_range in the flow settings (Metal1-Metal5 planned)"

# SCAN CHAINS
# Chains 0 to 6 shift on clk and chain 7 on ring_clk, each from scan_in[n] to scan_out[n]. The
# clk chains differ by at most two flops, and no chain ends on a synchronizer's first stage.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} continue
            set inst [$candidate getInst]
            foreach input {CLK A} {
                set pin [$inst findITerm $input]
                if {$pin ne "NULL"} {
                    set next [$pin getNet]
                    break
                }
            }
        }
        set net $next
    }
    return none
}

# The scan inputs and ports that a net reaches, directly or through buffers.
proc scan_loads {net} {
    set loads {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads $inst
            } elseif {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return [list $loads $ports]
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_sdf*" $master]} {
        incr scan_flops
    } elseif {[string match "sg13g2_df*" $master]} {
        incr plain_flops
    }
}
verdict [expr {$plain_flops == 0}] chains "$plain_flops flops without scan"

set stitched 0
set lengths {}
foreach index {0 1 2 3 4 5 6 7} {
    set expected_clock [expr {$index == 7 ? "ring_clk" : "clk"}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
        verdict 0 chains "chain $index has no scan_in or scan_out port"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    set foreign 0
    set visited [dict create]
    while {1} {
        lassign [scan_loads $net] loads ports
        if {[llength $loads] != 1} {
            if {[llength $loads] > 1} {
                verdict 0 chains "chain $index forks into [llength $loads] scan inputs after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
            }
            break
        }
        set next [lindex $loads 0]
        if {[dict exists $visited $next]} {
            verdict 0 chains "chain $index loops at [$next getName]"
            break
        }
        dict set visited $next 1
        incr length
        set last $next
        if {[clock_root [$next findITerm CLK]] ne $expected_clock} {
            incr foreign
        }
        set net [[$next findITerm Q] getNet]
    }
    set reaches_port [expr {"scan_out\[$index\]" in $ports}]
    verdict [expr {$length > 0 && $reaches_port}] chains "chain $index: $length flops from scan_in\[$index\] [expr {$reaches_port ? "to" : "never reach"}] scan_out\[$index\]"
    verdict [expr {$foreign == 0}] chains "chain $index: $foreign flops not on $expected_clock"
    if {$last ne ""} {
        verdict [expr {![string match "*stage_first*" [$last getName]]}] chains "chain $index ends on [$last getName]"
    }
    incr stitched $length
    if {$index < 7} {
        lappend lengths $length
    }
}
verdict [expr {$stitched == $scan_flops}] chains "$stitched of $scan_flops scan flops on a chain"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 2}] chains "clk chains of $lengths flops differ by $spread (2 at most)"
}

puts "check_floorplan: $failures targets missed"
exit [expr {$failures > 0}]
