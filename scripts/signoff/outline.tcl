source flow/settings.tcl
source scripts/signoff/load_design.tcl
load_design outline $::env(DESIGN)

# The specification's rectangle of about 3:2 at 53% utilization. Utilization counts cells and
# macros over the core, without fill and decap.
set target_util 53.0
set util_band 3.0
set target_ratio 1.5
set ratio_band 0.02

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$die_height <= 0 || $core_area <= 0} {
    fail outline "no die or core area in $::env(DESIGN)"
}
lassign [cell_areas] cell_area macro_area
set util [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set ratio [expr {$die_width / $die_height}]
puts [format "outline: die %.2f x %.2f um, ratio %.3f (target %.2f within %.0f%%)" \
    $die_width $die_height $ratio $target_ratio [expr {100 * $ratio_band}]]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%% (target %.0f%% within %.0f points)" \
    $cell_area $macro_area $core_area $util $target_util $util_band]
set misses 0
if {abs($ratio / $target_ratio - 1.0) > $ratio_band} {
    puts [format "outline: MISS ratio %.3f" $ratio]
    incr misses
}
if {abs($util - $target_util) > $util_band} {
    puts [format "outline: MISS utilization %.1f%%" $util]
    incr misses
}
if {$misses} {
    fail outline "$misses of 2 targets missed"
}
puts "outline: PASS"
