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

set fanout_buffers {}
foreach entry $fanout_nets {
    lassign $entry net groups banks
    set net_name [$net getName]
    dict for {key iterms} $groups {
        lassign $key bank channel
        set mouth [expr {$bank == 0 && [llength $banks] > 1 ? "west" : $bank}]
        set location [mouth_location $channel $mouth]
        set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins $pins -location $location \
            -buffer_name macro_fanout_${bank}_$channel -net_name macro_fanout_${bank}_${channel}_net]
        set inst [$block findInst [get_full_name $buffer]]
        $inst setOrient [row_orient {*}$location]
        $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
        $inst setPlacementStatus FIRM
        lappend fanout_buffers $buffer
    }
}
puts "fanout: [llength $fanout_buffers] channel buffers on [llength $fanout_nets] macro nets, [dict size $mouth_fill] mouths"
