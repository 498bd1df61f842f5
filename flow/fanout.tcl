set block [ord::get_db_block]

# CHANNEL OF EACH MACRO
# Channel A lies between the low data rows, T between the tag and ECC rows, B between the high
# data rows.
proc macro_channel {inst} {
    set name [$inst getName]
    if {[string match "*_low*" $name]} {
        return A
    }
    if {[string match "*_high*" $name]} {
        return B
    }
    return T
}

# MACRO FAN-OUT BY CHANNEL
# The memory-test bus and each bank's address and enables go to macros in all three channels.
# A tree that repair builds over those pins runs straight across the macro rows, where no
# north-south track is free, so the router cannot follow it. Each such net gets one buffer
# per channel, which placement keeps in that channel, and the net itself only reaches those
# buffers through the west column or the spine.
set fanout_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set groups [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
        if {[string match "*CLK" [[$iterm getMTerm] getName]]} continue
        dict lappend groups [macro_channel $inst] $iterm
    }
    if {[dict size $groups] > 1} {
        lappend fanout_nets [list $net $groups]
    }
}

set fanout_count 0
foreach entry $fanout_nets {
    lassign $entry net groups
    set net_name [$net getName]
    dict for {channel iterms} $groups {
        set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
        set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
        set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net_name] -load_pins $pins -location [list $x $y] \
            -buffer_name macro_fanout_$channel -net_name macro_fanout_${channel}_net
        incr fanout_count
    }
}
puts "fanout: $fanout_count channel buffers on [llength $fanout_nets] macro nets"
