# PARASITIC EXTRACTION
# One extraction with the kit's OpenRCX pattern rules, the set that the sign-off extraction
# uses, with each corner's capacitance spread of 12% (slow: maximum, fast: minimum) written
# into the SPEF's unit. The kit's LEF gives no resistance to its cuts, so each cut gets the
# per-cut value that the sign-off extraction takes. The magic rule sets of the kit read the
# routed block's capacitance about 2.7 times higher than these rules, and the slow view's
# setup came out at -13.7 ns from them against -1.9 ns at sign-off.
set rcx_patterns $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rcx_spread [dict create slow 1.12 typ 1 fast 0.88]
set cut_ohms [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]

# Writes the loaded database's parasitics for one corner. Extraction annotates every loaded
# corner alike, so the calling run loads that corner alone.
proc extract_corner {corner spef} {
    if {[sta::scenes] ne [list $corner]} {
        utl::error FLW 902 "extraction for $corner needs that corner alone, but this run loaded [sta::scenes]"
    }
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::cut_ohms {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::rcx_patterns
    write_spef $spef.raw
    set handle [open $spef.raw]
    set text [read $handle]
    close $handle
    set unit "*C_UNIT 1 PF"
    set at [string first $unit $text]
    if {$at < 0} {
        utl::error FLW 903 "no '$unit' line in $spef.raw"
    }
    set text [string replace $text $at [expr {$at + [string length $unit] - 1}] \
        "*C_UNIT [dict get $::rcx_spread $corner] PF"]
    set handle [open $spef w]
    puts -nonewline $handle $text
    close $handle
    file delete $spef.raw
}
