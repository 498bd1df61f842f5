set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAIN PLAN
# Chains 0 to 6 shift on clk and chain 7 on ring_clk.
set chain_ports {clk {0 1 2 3 4 5 6} ring_clk {7}}

# CLOCK DOMAINS
# Each register is traced back through clock gates and buffers to its clock port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_*lgcp_*" $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match "sg13g2_buf_*" $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            utl::error FLW 20 "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
        }
    }
    utl::error FLW 21 "clock of [[$iterm getInst] getName] reaches no port"
}

# SHIFT UNITS
# A synchronizer's first stage (stage_first) shifts straight into the flop that it feeds, its
# last stage, so that it drives nothing but that flop and never ends a chain.
proc next_stage {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || ![string match "sg13g2_sdfrbp*" [[[$load getInst] getMaster] getName]]} {
        utl::error FLW 23 "[$inst getName] feeds more than the D pin of one flop"
    }
    return [$load getInst]
}

set units [dict create clk {} ring_clk {}]
set paired {}
foreach inst [$block getInsts] {
    if {[string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]] && [string match "*stage_first*" [$inst getName]]} {
        dict set paired [next_stage $inst] $inst
    }
}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_sdfrbp*" [[$inst getMaster] getName]] || [dict exists $paired $inst]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $units $port]} {
        utl::error FLW 22 "[$inst getName] is clocked by $port, which has no chain"
    }
    set unit [list $inst]
    if {[string match "*stage_first*" [$inst getName]]} {
        lappend unit [next_stage $inst]
    }
    dict lappend units $port $unit
}

# ORDER BY LOCATION
# Registers are taken in 50 um bands from south to north, alternately west to east and east
# to west, and each domain's sequence is cut into chains of equal length.
set band [expr {50 * $dbu}]
proc serpentine_key {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {$y / $::band}]
    return [expr {$row * 100000000 + ($row % 2 ? 99999999 - $x : $x)}]
}

proc connect_chain {index sequence} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 24 "ports scan_in\[$index\] and scan_out\[$index\] are missing"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $sequence {
        [$inst findITerm SCD] connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
    }

    # The port was tied low in the RTL. Its tie and buffer go once nothing else reads them.
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    remove_dead_driver $tied
}

proc remove_dead_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_dead_driver $input
    }
}

# SCAN ENABLE
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    utl::error FLW 26 "no net scan_en to drive the scan enables"
}
foreach unit [concat {*}[dict values $units]] {
    foreach inst $unit {
        [$inst findITerm SCE] connect $scan_enable
    }
}

# STITCHING
set summary "chain clock    flops  first / last\n"
dict for {port indices} $chain_ports {
    set ordered [lsort -integer -index 0 [lmap unit [dict get $units $port] {list [serpentine_key $unit] $unit}]]
    set flops {}
    foreach entry $ordered {
        lappend flops {*}[lindex $entry 1]
    }
    set total [llength $flops]
    set chains [llength $indices]
    if {$total < $chains} {
        utl::error FLW 25 "$port has $total scan flops for $chains chains"
    }
    set sequences [lrepeat $chains {}]
    set count 0
    foreach entry $ordered {
        set unit [lindex $entry 1]
        set chain [expr {min($chains - 1, $count * $chains / $total)}]
        lset sequences $chain [concat [lindex $sequences $chain] $unit]
        incr count [llength $unit]
    }
    foreach index $indices sequence $sequences {
        connect_chain $index $sequence
        append summary [format "%5d %-8s %6d  %s / %s\n" $index $port [llength $sequence] \
            [[lindex $sequence 0] getName] [[lindex $sequence end] getName]]
    }
}
set report [open $build/scan_chains.rpt w]
puts -nonewline $report $summary
close $report
puts -nonewline $summary
