proc fail {check message} {
    puts "$check: FAIL $message"
    exit 1
}

# An OpenROAD database, or for the test cases a DEF or a netlist on the kit's LEFs.
proc load_design {check path} {
    global kit macro_masters
    if {![file isfile $path]} {
        fail $check "no design $path"
    }
    set extension [file extension $path]
    if {$extension eq ".odb"} {
        read_db $path
        return
    }
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    if {$extension eq ".def"} {
        read_def $path
    } elseif {$extension eq ".v"} {
        read_verilog $path
        link_design dcu
    } else {
        fail $check "cannot read $path"
    }
}

# Parasitics for the loaded corner. A routed design needs its SPEF; a test case without wires
# is timed on pin loads alone.
proc load_parasitics {check corner} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        puts "$check: no routed wires, pin loads only"
        return
    }
    set spef $::env(SPEF_DIR)/dcu_$corner.spef
    if {![file isfile $spef]} {
        fail $check "no parasitics $spef"
    }
    read_spef $spef
}

# Every standard cell but fill and decap, and the macros' area apart.
proc cell_areas {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![string match "sg13g2_fill_*" [$master getName]] && ![string match "sg13g2_decap_*" [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}
