source flow/settings.tcl
read_db $build/floorplan.odb
read_constraints

# SCAN FLOPS
# Every flop becomes its muxed-scan twin (sg13g2_sdfrbpq). This must run before the power grid,
# because scan_replace crashes on this kit once the grid exists.
scan_replace

# The scan inputs and enables stay open until the chains are stitched after global placement.
# An enable net with some 5,500 loads makes the placer's own timing repair several minutes slower.
set block [ord::get_db_block]
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_df*" $master]} {
        utl::error FLW 11 "[$inst getName] ($master) has no scan twin"
    }
    if {[string match "sg13g2_sdfrbp*" $master]} {
        incr replaced
    }
}
puts "scan: $replaced flops replaced"

write_db $build/scan.odb
