set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO FAN-OUT BY CHANNEL
# The memory-test bus and each bank's address and enables go to macros in all three channels.
# A tree that repair builds over those pins runs straight across the macro rows, where no
# north-south track is free, so the router cannot follow it. Each such net gets one buffer
# per bank and channel instead, fixed at the channel's mouth. The odd bank's buffers stand at
# the spine. The even bank's stand at the spine too, unless the net also serves the odd bank
# (the memory-test bus, which comes down the west column), and then at the west column. The
# net reaches the buffers through the spine or the west column only, and each buffer's output
# runs along its own channel and no further.
set fanout_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set groups [dict create]
    set banks {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
        if {[string match "*CLK" [[$iterm getMTerm] getName]]} continue
        dict lappend groups "[macro_bank $inst] [macro_channel $inst]" $iterm
        lappend banks [macro_bank $inst]
    }
    if {[dict size $groups] > 1} {
        lappend fanout_nets [list $net $groups [lsort -unique $banks]]
    }
}

# MOUTHS
# The channel's rows are those between its two macro rows, clear of the halos. A mouth fills
# its rows outward from the macro edge, one buffer width and a site apart.
set halo 10.0
set channel_rows [dict create]
set mouth_x [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set channel [macro_channel $inst]
    set bank [macro_bank $inst]
    if {[$inst getOrient] eq "R0"} {
        dict set channel_rows $channel top [expr {[$box yMin] / double($dbu) - $halo}]
    } else {
        dict set channel_rows $channel bottom [expr {[$box yMax] / double($dbu) + $halo}]
    }
    set macro_height [expr {[$box getDY] / double($dbu)}]
    set inner [expr {($bank == 0 ? [$box xMax] : [$box xMin]) / double($dbu)}]
    set outer [expr {($bank == 0 ? [$box xMin] : [$box xMax]) / double($dbu)}]
    if {![dict exists $mouth_x $bank] || ($bank == 0 && $inner > [dict get $mouth_x $bank]) || ($bank == 1 && $inner < [dict get $mouth_x $bank])} {
        dict set mouth_x $bank $inner
    }
    if {$bank == 0 && (![dict exists $mouth_x west] || $outer < [dict get $mouth_x west])} {
        dict set mouth_x west $outer
    }
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set step [expr {[$buffer_master getWidth] / double($dbu) + 0.48}]
set row_height 3.78
set mouth_fill [dict create]

# FREE SITES
# Buffers placed here must stand on a row and clear of every blockage, the partial ones too:
# the detailed placer takes a fixed cell inside a density blockage for one off its rows
# (DPL-0004) and stops. Each row keeps the spans that blockages and these buffers take.
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set taken [dict create]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y $row_ys {
        if {$y < [$box yMax] && $y + round($row_height * $dbu) > [$box yMin]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# Takes the free site nearest to x y (um) for a cell of the given width on the rows between
# y_low and y_high, and between x_low and x_high if given, and returns its location.
proc free_site {x y width y_low y_high {x_low -1e9} {x_high 1e9}} {
    upvar #0 row_spans row_spans row_ys row_ys taken taken dbu dbu row_height row_height
    set site [expr {round(0.48 * $dbu)}]
    set height [expr {round($row_height * $dbu)}]
    set want_x [expr {round($x * $dbu)}]
    set want_y [expr {round($y * $dbu)}]
    set cell [expr {round($width * $dbu)}]
    set best {}
    set best_cost inf
    foreach row_y $row_ys {
        if {$row_y < $y_low * $dbu || $row_y + $height > $y_high * $dbu} continue
        set dy [expr {abs($row_y - $want_y)}]
        if {$dy >= $best_cost} continue
        set blocked [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
        foreach span [dict get $row_spans $row_y] {
            lassign $span row_x0 row_x1
            set start $row_x0
            foreach gap [concat $blocked [list [list $row_x1 $row_x1]]] {
                lassign $gap gap_x0 gap_x1
                set end [expr {min($gap_x0, $row_x1, round($x_high * $dbu))}]
                set low [expr {$row_x0 + ((max($start, round($x_low * $dbu)) - $row_x0 + $site - 1) / $site) * $site}]
                set high [expr {$row_x0 + (($end - $cell - $row_x0) / $site) * $site}]
                if {$end - $cell >= $row_x0 && $low <= $high} {
                    set fit [expr {$row_x0 + round(($want_x - $row_x0) / double($site)) * $site}]
                    set fit [expr {min(max($fit, $low), $high)}]
                    set cost [expr {abs($fit - $want_x) + $dy}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $fit $row_y]
                    }
                }
                set start [expr {max($start, $gap_x1)}]
            }
        }
    }
    if {$best eq {}} {
        utl::error FLW 31 [format "no free site for a buffer near %.2f %.2f" $x $y]
    }
    lassign $best fit row_y
    dict lappend taken $row_y [list $fit [expr {$fit + $cell}]]
    return [list [expr {$fit / double($dbu)}] [expr {$row_y / double($dbu)}]]
}

# DRIVER SIZE
# A driver is sized for the wire from its spot to its farthest load.
proc driver_cell {location iterms} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set reach 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set reach [expr {max($reach, abs($x / double($dbu) - [lindex $location 0]) + abs($y / double($dbu) - [lindex $location 1]))}]
    }
    if {$reach < 100} {
        return sg13g2_buf_2
    }
    if {$reach < 400} {
        return sg13g2_buf_4
    }
    return sg13g2_buf_8
}

proc row_orient {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] == round($y * $dbu) && [$box xMin] <= round($x * $dbu) && [$box xMax] > round($x * $dbu)} {
            return [$row getOrient]
        }
    }
    utl::error FLW 30 [format "no row at %.2f %.2f for a fan-out buffer" $x $y]
}

# Inserts a buffer that drives the given loads of a net from the free site nearest to target,
# on the rows between y_low and y_high and between x_low and x_high, and fixes it there.
proc fixed_buffer {net_name iterms target y_low y_high name {x_low -1e9} {x_high 1e9}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [driver_cell $target $iterms]
    set width [expr {[[[ord::get_db] findMaster $cell] getWidth] / double($dbu)}]
    set location [free_site {*}$target $width $y_low $y_high $x_low $x_high]
    set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins \
        -location $location -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setOrient [row_orient {*}$location]
    $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $inst setPlacementStatus FIRM
    return $inst
}

# The next spot of a mouth, filling its rows outward from the macro edge, one buffer width and
# a site apart.
proc mouth_location {channel mouth} {
    upvar #0 channel_rows channel_rows mouth_x mouth_x mouth_fill mouth_fill halo halo step step row_height row_height
    set bottom [dict get $channel_rows $channel bottom]
    set top [dict get $channel_rows $channel top]
    set row_count [expr {int(($top - $bottom) / $row_height) - 1}]
    set used [expr {[dict exists $mouth_fill $channel$mouth] ? [dict get $mouth_fill $channel$mouth] : 0}]
    dict set mouth_fill $channel$mouth [expr {$used + 1}]
    set row [expr {$used % $row_count}]
    set column [expr {$used / $row_count}]
    set y [expr {(ceil($bottom / $row_height) + $row) * $row_height}]
    if {$mouth eq "west"} {
        set x [expr {floor(([dict get $mouth_x west] - $halo - ($column + 1) * $step) / 0.48) * 0.48}]
    } elseif {$mouth == 0} {
        set x [expr {ceil(([dict get $mouth_x 0] + $halo + $column * $step) / 0.48) * 0.48}]
    } else {
        set x [expr {floor(([dict get $mouth_x 1] - $halo - ($column + 1) * $step) / 0.48) * 0.48}]
    }
    return [list $x $y]
}

# SPINE MOUTHS OF THE ODD BANK
# The odd bank's channels open into the spine only, since they end at the core's east edge.
# The memory-test buffers that the even bank keeps in its west column stand in the spine beside
# their channel instead, in the column of the roots, which stand beside the tag row, so that each
# root's net runs north-south in the spine. Standing 30 um inside their channels, the buffers
# drew the roots' nets over the macro rows in the first global-route pass (3,553 of the 3,953
# vertical overflow at the odd bank's edge in int5_overflow), and the later passes sent them 3.1
# to 3.6 times their half-perimeter. The column lies past the keep-out that the floorplan puts
# beside the rows, so the channel exits keep the mouth.
set keepout_x0 {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && abs([$box xMax] / double($dbu) - [dict get $mouth_x 1]) < 0.01} {
        set keepout_x0 [expr {[$box xMin] / double($dbu)}]
    }
}
if {$keepout_x0 eq {}} {
    utl::error FLW 33 "no keep-out along the odd bank's spine edge"
}

set fanout_buffers {}
set bank_mouths [dict create]
foreach entry $fanout_nets {
    lassign $entry net groups banks
    set net_name [$net getName]
    dict for {key iterms} $groups {
        lassign $key bank channel
        set bottom [dict get $channel_rows $channel bottom]
        set top [dict get $channel_rows $channel top]
        if {$bank == 1 && [llength $banks] > 1} {
            set inst [fixed_buffer $net_name $iterms [list [expr {$keepout_x0 - 10}] [expr {($bottom + $top) / 2}]] $bottom $top \
                macro_fanout_${bank}_$channel -1e9 $keepout_x0]
        } else {
            set mouth [expr {$bank == 0 && [llength $banks] > 1 ? "west" : $bank}]
            set inst [fixed_buffer $net_name $iterms [mouth_location $channel $mouth] $bottom $top macro_fanout_${bank}_$channel]
        }
        lappend fanout_buffers $inst
        if {[llength $banks] > 1} {
            dict lappend bank_mouths [list $net_name $bank] [$inst findITerm A]
        }
    }
}

# MEMORY-TEST TREE
# The memory-test bus comes from the west input registers to both banks. Each bank gets a root
# buffer midway up the stack, which drives that bank's channel buffers. The even bank's roots
# stand at the west mouth of its channel T, and once it is full in the rows beside the tag and
# ECC macros. The odd bank's stand in the spine beside its tag row, west of the keep-out.
set bank_roots 0
set stack_low [dict get $channel_rows B bottom]
set stack_high [dict get $channel_rows A top]
set tag_row_low [expr {[dict get $channel_rows T top] + $halo}]
set tag_row_high [expr {$tag_row_low + $macro_height}]
dict for {key iterms} $bank_mouths {
    lassign $key net_name bank
    if {[llength $iterms] < 2} continue
    if {$bank == 0} {
        fixed_buffer $net_name $iterms [mouth_location T west] $stack_low $stack_high memory_test_root_$bank
    } else {
        fixed_buffer $net_name $iterms [list [expr {$keepout_x0 - 10}] [expr {($tag_row_low + $tag_row_high) / 2}]] \
            $tag_row_low $tag_row_high memory_test_root_$bank -1e9 $keepout_x0
    }
    incr bank_roots
}

# PIN DRIVERS
# Write data, write masks and the memory-test enable reach each macro from a buffer beside its
# pins, so that the macro pin, whose own slew limit is 0.38 ns at the fast corner, sees only
# the short net across the channel. The long run along the channel ends on the buffer's input.
# Pins of one net less than 20 um apart share a buffer, which stands at the free site nearest
# to the pins' column in the channel's middle row.
set driven_buses {A_DIN A_BIST_DIN A_BM A_BIST_BM A_BIST_EN}
set clusters [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
        regsub {\[.*} [[$iterm getMTerm] getName] {} bus
        if {[lsearch -exact $driven_buses $bus] < 0} continue
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set key [list [$net getName] [macro_bank $inst] [macro_channel $inst]]
        set placed 0
        if {[dict exists $clusters $key]} {
            set members [dict get $clusters $key]
            for {set index 0} {$index < [llength $members]} {incr index} {
                lassign [lindex $members $index] cluster_x cluster_iterms
                if {abs($cluster_x - $x) < 20.0} {
                    lset members $index [list $cluster_x [concat $cluster_iterms [list $iterm]]]
                    set placed 1
                    break
                }
            }
            dict set clusters $key $members
        }
        if {!$placed} {
            dict lappend clusters $key [list $x [list $iterm]]
        }
    }
}

set pin_drivers 0
dict for {key members} $clusters {
    lassign $key net_name bank channel
    set bottom [dict get $channel_rows $channel bottom]
    set top [dict get $channel_rows $channel top]
    foreach member $members {
        lassign $member cluster_x iterms
        fixed_buffer $net_name $iterms [list [expr {$cluster_x - 1.0}] [expr {($bottom + $top) / 2}]] $bottom $top macro_pin_${bank}_$channel
        incr pin_drivers
    }
}
puts "fanout: [llength $fanout_buffers] channel buffers on [llength $fanout_nets] macro nets, [dict size $mouth_fill] mouths"
puts "fanout: $bank_roots memory-test roots, $pin_drivers pin drivers"

# MACRO ROWS
# No track crosses a macro row, so a net with pins in a channel and in another channel, or in
# the band north or south of the same bank's stack, must leave by a mouth and come back. The
# placement estimate draws it straight across the row instead, up to four times too fast in
# slew. Zones are taken from the macros: each bank's span across, each channel's span up and
# the stack's height.
set bank_spans [dict create]
set channel_spans [dict create]
set stack_span {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
    set bank [macro_bank $inst]
    if {[dict exists $bank_spans $bank]} {
        lassign [dict get $bank_spans $bank] low high
        dict set bank_spans $bank [list [expr {min($low, $x0)}] [expr {max($high, $x1)}]]
    } else {
        dict set bank_spans $bank [list $x0 $x1]
    }
    set channel [macro_channel $inst]
    set span [expr {[dict exists $channel_spans $channel] ? [dict get $channel_spans $channel] : {0 0}}]
    if {[$inst getOrient] eq "R0"} {
        dict set channel_spans $channel [list [lindex $span 0] $y0]
    } else {
        dict set channel_spans $channel [list $y1 [lindex $span 1]]
    }
    set stack_span [expr {$stack_span eq {} ? [list $y0 $y1] : [list [expr {min([lindex $stack_span 0], $y0)}] [expr {max([lindex $stack_span 1], $y1)}]]}]
}

# Zone of a point: a bank's channel (0A), the band over a bank's stack (north0), or open, which
# is everything beside the banks. A point within a macro row counts for the nearer channel, since
# the macro pins lie at the row's edge and legalizing moves a cell there into the channel.
proc macro_zone {x y} {
    upvar #0 bank_spans bank_spans channel_spans channel_spans stack_span stack_span
    dict for {bank span} $bank_spans {
        if {$x < [lindex $span 0] || $x > [lindex $span 1]} continue
        if {$y > [lindex $stack_span 1]} {
            return north$bank
        }
        if {$y < [lindex $stack_span 0]} {
            return south$bank
        }
        set nearest {}
        dict for {channel rows} $channel_spans {
            set distance [expr {max(0.0, [lindex $rows 0] - $y, $y - [lindex $rows 1])}]
            if {$nearest eq {} || $distance < [lindex $nearest 1]} {
                set nearest [list $channel $distance]
            }
        }
        return $bank[lindex $nearest 0]
    }
    return open
}

# The pins of a net by zone, the driver under the key "driver" with its zone.
proc net_zones {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set zones [dict create]
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        set zone [macro_zone [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        if {[$iterm isOutputSignal]} {
            dict set zones driver [list $zone $iterm]
        } else {
            dict lappend zones $zone $iterm
        }
    }
    return $zones
}

proc crosses_macro_row {zones} {
    set closed {}
    set channels 0
    foreach zone [concat [dict keys $zones] [expr {[dict exists $zones driver] ? [lindex [dict get $zones driver] 0] : {}}]] {
        if {$zone in {driver open} || $zone in $closed} continue
        lappend closed $zone
        if {[regexp {^[0-9][A-Z]$} $zone]} {
            incr channels
        }
    }
    return [expr {$channels > 0 && [llength $closed] > 1}]
}

# The signal nets that cross a macro row. Port nets end at the die's edge, and clock nets are
# the tree's, so both are left out. A clock gate's output does not read as a clock pin before
# the tree, and an exit on it once took all 174 registers of a gate, which the tree then reached
# through that one buffer 0.7 ns late. A memory-test root of the odd bank drives channel buffers
# just inside the mouths, which its estimate reaches through the mouth already.
proc crossing_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0 || [$net getITermCount] < 2} continue
        set zones [net_zones $net]
        if {![crosses_macro_row $zones] || ![dict exists $zones driver]} continue
        set driver [lindex [dict get $zones driver] 1]
        if {[string match "memory_test_root_*" [[$driver getInst] getName]]
            || [string match "sg13g2_*lgcp*" [[[$driver getInst] getMaster] getName]]} continue
        if {[get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] is_clock]} continue
        lappend nets $net
    }
    return $nets
}

# CHANNEL EXITS
# The mouths of each channel where a buffer can stand: the west column and the spine for the
# even bank, the spine alone for the odd bank, whose channels end at the core's east edge.
set exit_mouths [dict create]
set core [$block getCoreArea]
dict for {bank span} $bank_spans {
    dict for {channel rows} $channel_spans {
        set y [expr {round(([lindex $rows 0] + [lindex $rows 1]) / 2 * $dbu)}]
        foreach x [list [expr {[lindex $span 0] - $halo}] [expr {[lindex $span 1] + $halo}]] {
            set open [expr {[$core xMin] <= $x * $dbu && $x * $dbu <= [$core xMax]}]
            foreach blockage [$block getBlockages] {
                set box [$blockage getBBox]
                if {[$blockage getMaxDensity] == 0 && [$box xMin] <= $x * $dbu && $x * $dbu <= [$box xMax]
                    && [$box yMin] <= $y && $y <= [$box yMax]} {
                    set open 0
                }
            }
            if {$open} {
                dict lappend exit_mouths $bank$channel $x
            }
        }
    }
}

# Gives the loads a buffer at the mouth of the channel, the mouth that is nearer to both the
# source and the loads.
proc exit_buffer {net iterms zone source_x} {
    upvar #0 exit_mouths exit_mouths channel_spans channel_spans bank_spans bank_spans
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set load_xs [lmap iterm $iterms {expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}}]
    set best {}
    foreach x [dict get $exit_mouths $zone] {
        set cost [expr {abs($source_x - $x)}]
        foreach load_x $load_xs {
            set cost [expr {$cost + abs($load_x - $x) / [llength $load_xs]}]
        }
        if {$best eq {} || $cost < [lindex $best 1]} {
            set best [list $x $cost]
        }
    }
    set bank [string index $zone 0]
    lassign [dict get $channel_spans [string index $zone 1]] low high
    set x [lindex $best 0]
    set cell [driver_cell [list $x [expr {($low + $high) / 2}]] $iterms]

    # Repair sizes a fixed exit up where it stands, so its site is kept wide enough for a buf_8.
    # Exits keep to the band of their channel's height and fill it outward from the mouth. An
    # exit beside a macro row drew its input along the bank's edge, on the north-south tracks
    # that the channel's other nets need to leave the mouth.
    set width [expr {[[[ord::get_db] findMaster sg13g2_buf_8] getWidth] / double($dbu)}]
    if {$x < [lindex [dict get $bank_spans $bank] 0]} {
        set location [free_site [expr {$x - $width}] [expr {($low + $high) / 2}] $width $low $high -1e9 $x]
    } else {
        set location [free_site $x [expr {($low + $high) / 2}] $width $low $high $x 1e9]
    }
    set pins {}
    foreach iterm $iterms {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 32 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend pins $pin
    }
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
        -location $location -buffer_name channel_exit_$zone -net_name channel_exit_${zone}_net]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setOrient [row_orient {*}$location]
    $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]

    # The exit is fixed, since the setup repair's unbuffer move would otherwise take it out and
    # leave the estimate across the row again. A dont_touch would also stop repair_design from
    # buffering the net in front of it (RSZ-3006).
    $inst setPlacementStatus FIRM
}

# Splits a crossing net at the mouths. The loads in every channel but the driver's get a buffer
# at that channel's mouth. A driver in a channel whose net still leaves it for a band gets a
# buffer at its own mouth for every load outside the channel. Returns the buffers added.
proc split_at_mouths {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set zones [net_zones $net]
    if {![dict exists $zones driver]} {
        return 0
    }
    lassign [dict get $zones driver] driver_zone driver_iterm
    set driver_x [expr {[lindex [$driver_iterm getAvgXY] 1] / double($dbu)}]
    set added 0
    dict for {zone iterms} $zones {
        if {$zone in [list driver $driver_zone] || ![regexp {^[0-9][A-Z]$} $zone]} continue
        exit_buffer $net $iterms $zone $driver_x
        incr added
    }
    set zones [net_zones $net]
    if {[regexp {^[0-9][A-Z]$} $driver_zone] && [crosses_macro_row $zones]} {
        set outside {}
        dict for {zone iterms} $zones {
            if {$zone ni [list driver $driver_zone]} {
                lappend outside {*}$iterms
            }
        }
        exit_buffer $net $outside $driver_zone $driver_x
        incr added
    }
    return $added
}
