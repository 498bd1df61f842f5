source flow/settings.tcl
source scripts/signoff/load_design.tcl
load_design hold_buffers $::env(DESIGN)

# Hold repair names its buffers hold*, and the ECO names its own eco_hold*.
set limit_pct 10.0
set patterns {hold* eco_hold*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            set matched 1
        }
    }
    if {!$matched} continue
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr hold_count
}
lassign [cell_areas] cell_area macro_area
if {$cell_area <= 0} {
    fail hold_buffers "no standard cells in $::env(DESIGN)"
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %d buffers, %.0f um2 of %.0f um2 cell area, %.2f%% (limit %.0f%%)" \
    $hold_count $hold_area $cell_area $share $limit_pct]
if {$share > $limit_pct} {
    fail hold_buffers [format "hold buffers take %.2f%% of the cell area" $share]
}
puts "hold_buffers: PASS"
