set build $::env(BUILD)
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads

# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# CORNERS
# A script may set ::corners before sourcing this file to load only some of them. The SRAM
# fast view is characterized at -55 C and the cells' at -40 C, and both serve as the fast corner.
if {![info exists ::corners]} {
    set ::corners {slow fast}
}
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
define_corners {*}$::corners
foreach corner $::corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
    foreach master $macro_masters {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[dict get $macro_views $corner].lib
    }
}

# STRICT CONSTRAINTS
# OpenSTA only warns when an SDC name matches nothing, and then drops the constraint.
# The flow stops there instead.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
        utl::error STA $id $message
    }
    ::sta::sta_warn_plain $id $message
}

# Applies cell use, layers, wire models and the functional constraints to a linked design.
proc read_constraints {} {
    # CELL USE
    set_dont_use {sg13g2_lgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_buf_16 sg13g2_inv_16 sg13g2_ebufn_* sg13g2_einvn_*}

    # ROUTING LAYERS
    set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

    # WIRE ESTIMATES
    # Resistance in kOhm/um and capacitance in pF/um at slow, fitted net by net to the slow
    # extraction of a routed database of this flow, with the routed over global length of each
    # layer folded in. The worst paths pass nets that detour round the macro rows, so each
    # estimate's capacitance then takes one factor (1.068 placement, 1.037 global routes) that
    # makes its slack on the 300 worst endpoints agree with the extraction on average (runs record
    # *Wire estimates calibrated against the extraction of a routed database*). The clock values
    # are those that the tree is balanced on. The extraction scales capacitance by 1.12 at slow
    # and 0.88 at fast, so the other corners take 1/1.12 and 0.88/1.12 of the slow values.
    set layer_rc {
        Metal2 3.54281E-04 1.77418E-04
        Metal3 4.03168E-04 1.97002E-04
        Metal4 4.97398E-04 2.74117E-04
        Metal5 4.65977E-04 2.34094E-04
    }
    set corner_scale {slow 1.0 typ 0.893 fast 0.786}
    foreach corner $::corners {
        set scale [dict get $corner_scale $corner]
        set_layer_rc -corner $corner -layer Metal1 -resistance 8.54576E-03 -capacitance [expr {1.75364E-04 * $scale}]
        foreach {layer resistance capacitance} $layer_rc {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        foreach via {Via1 Via2 Via3 Via4} {
            set_layer_rc -corner $corner -via $via -resistance 2.96675E-02
        }
        set_wire_rc -corner $corner -signal -resistance 7.85753E-04 -capacitance [expr {2.51539E-04 * $scale}]
        set_wire_rc -corner $corner -clock -resistance 8.42931E-04 -capacitance [expr {1.92582E-04 * $scale}]
    }

    read_sdc constraints/dcu_func.sdc
}

# Stops the run on any unclocked register, timing loop or unconstrained endpoint.
proc check_constraints {report} {
    check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks -multiple_clock > $report
    set text [string trim [read [set handle [open $report]]]][close $handle]
    if {$text ne ""} {
        puts $text
        utl::error FLW 1 "check_setup found problems, see $report"
    }
}

# CHANNELS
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

proc macro_bank {inst} {
    return [expr {[string match "*bank1*" [$inst getName]] ? 1 : 0}]
}

# Puts each tie cell into the channel fence of the bank whose macro or fenced cell it feeds,
# since ties are made after the fences.
proc join_channel_fences {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![string match "sg13g2_tie*" [[$inst getMaster] getName]]} continue
        set group NULL
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set other [$load getInst]
                if {$other eq $inst} continue
                if {[[$other getMaster] isBlock]} {
                    set group [$block findGroup bank[macro_bank $other]_cells]
                } elseif {[$other getGroup] ne "NULL"} {
                    set group [$other getGroup]
                }
            }
        }
        if {$group ne "NULL"} {
            $group addInst $inst
            incr joined
        }
    }
    puts "fences: $joined tie cells joined"
}
