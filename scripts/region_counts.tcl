proc fail {message} {
    puts "region_counts: FAIL $message"
    exit 1
}

if {![info exists ::env(DESIGN)]} {
    fail "DESIGN names no database"
}
set database $::env(DESIGN)
if {![file readable $database]} {
    fail "cannot read the database $database"
}

# Only the settings' procs are needed, so one corner is enough. The settings read BUILD and
# take their thread count from FLOW_THREADS.
set ::corners slow
source flow/settings.tcl
if {[catch {read_db $database} message]} {
    fail "read_db $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# MACRO STACK
# Each bank's macros set its column, and the rows of each channel's pair bound that channel.
# Between channel A and channel B lie the tag and ECC rows, channel T and the blocked pockets.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 14} {
    fail "expected 14 macros, found [llength $macros]"
}
foreach bank {0 1} {
    set bank_x0($bank) [$core xMax]
    set bank_x1($bank) [$core xMin]
}
set stack_y0 [$core yMax]
set stack_y1 [$core yMin]
foreach inst $macros {
    if {![$inst isPlaced]} {
        fail "macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set bank [macro_bank $inst]
    set bank_x0($bank) [expr {min($bank_x0($bank), [$box xMin])}]
    set bank_x1($bank) [expr {max($bank_x1($bank), [$box xMax])}]
    set stack_y0 [expr {min($stack_y0, [$box yMin])}]
    set stack_y1 [expr {max($stack_y1, [$box yMax])}]
    dict lappend pair_rows [macro_channel $inst] [list [$box yMin] [$box yMax]]
}
foreach channel {A B} {
    set rows [lsort -unique [dict get $pair_rows $channel]]
    if {[llength $rows] != 2} {
        fail "channel $channel is bounded by [llength $rows] macro rows, not 2"
    }
    lassign [lsort -integer -index 0 $rows] lower upper
    set channel_y0($channel) [lindex $lower 1]
    set channel_y1($channel) [lindex $upper 0]
    if {$channel_y1($channel) <= $channel_y0($channel)} {
        fail "the macro rows of channel $channel overlap"
    }
}
if {$channel_y0(A) <= $channel_y1(B)} {
    fail "channel A does not lie north of channel B"
}

# REGIONS
# Boxes in database units, each including its west and south edges.
set regions [list \
    "north band" [list [list [$core xMin] $stack_y1 [$core xMax] [$core yMax]]] \
    "channels A and B" {} \
    "channel T and pockets" {} \
    "south band" [list [list [$core xMin] [$core yMin] [$core xMax] $stack_y0]] \
    "west column" [list [list [$core xMin] $stack_y0 $bank_x0(0) $stack_y1]] \
    spine [list [list $bank_x1(0) $stack_y0 $bank_x0(1) $stack_y1]]]
foreach bank {0 1} {
    foreach channel {A B} {
        dict lappend regions "channels A and B" [list $bank_x0($bank) $channel_y0($channel) $bank_x1($bank) $channel_y1($channel)]
    }
    dict lappend regions "channel T and pockets" [list $bank_x0($bank) $channel_y1(B) $bank_x1($bank) $channel_y0(A)]
}

# FREE AREA
# Row area inside each region, less the hard placement blockages. Strips that the floorplan
# holds to a lower density count in full.
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || ([$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100)} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The length of the interval from low to high that none of the spans covers.
proc open_length {low high spans} {
    set length 0
    set position $low
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$to <= $position || $from >= $high} continue
        if {$from > $position} {
            set length [expr {$length + $from - $position}]
        }
        set position [expr {max($position, $to)}]
    }
    return [expr {$length + max(0, $high - $position)}]
}

foreach {name boxes} $regions {
    set free($name) 0.0
    set cells($name) 0
    set cell_area($name) 0.0
}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set spans {}
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin]} {
            lappend spans [list $x0 $x1]
        }
    }
    foreach {name boxes} $regions {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            set height [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
            set low [expr {max($x0, [$row_box xMin])}]
            set high [expr {min($x1, [$row_box xMax])}]
            if {$height <= 0 || $high <= $low} continue
            set free($name) [expr {$free($name) + double([open_length $low $high $spans]) * $height / $dbu / $dbu}]
        }
    }
}

# CELLS
# Macros and physical-only cells (fill and decap, well taps, end caps, antenna diodes) are not
# counted. A cell belongs to the region that holds its centre.
set excluded [dict create macro 0 "fill and decap" 0 "tap and end cap" 0 antenna 0]
set outside {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        dict incr excluded macro
        continue
    }
    if {[$master isFiller]} {
        dict incr excluded "fill and decap"
        continue
    }
    if {$type eq "CORE_WELLTAP" || [string match "ENDCAP*" $type]} {
        dict incr excluded "tap and end cap"
        continue
    }
    if {$type eq "CORE_ANTENNACELL"} {
        dict incr excluded antenna
        continue
    }
    if {![$inst isPlaced]} {
        lappend outside "[$inst getName] (not placed)"
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set found ""
    foreach {name boxes} $regions {
        foreach region_box $boxes {
            lassign $region_box x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set found $name
            }
        }
    }
    if {$found eq ""} {
        lappend outside [format "%s at %.2f, %.2f um" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
        continue
    }
    incr cells($found)
    set cell_area($found) [expr {$cell_area($found) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach cell [lrange $outside 0 19] {
    puts "region_counts: FAIL $cell lies in no region"
}
if {[llength $outside]} {
    fail "[llength $outside] cells lie in no region"
}

# TABLE
proc grouped {value} {
    set digits [format %.0f $value]
    while {[regsub {^(\d+)(\d{3})} $digits {\1,\2} digits]} {}
    return $digits
}

set line [format "%-26s  %-12s  %-16s  %-16s  %-11s" [string repeat = 26] [string repeat = 12] [string repeat = 16] [string repeat = 16] [string repeat = 11]]
set layout "%-26s  %-12s  %-16s  %-16s  %s"
puts "region_counts: [llength [dict keys $regions]] regions of $database, not counted: [join [lmap {kind count} $excluded {string cat $count " " $kind}] {, }]"
puts $line
puts [format $layout region cells "cell area (um²)" "free area (um²)" density]
puts $line
set total_cells 0
set total_area 0.0
set total_free 0.0
foreach name [dict keys $regions] {
    if {$free($name) <= 0} {
        fail "$name has no free rows"
    }
    puts [format $layout $name [grouped $cells($name)] [grouped $cell_area($name)] [grouped $free($name)] \
        [format %.0f%% [expr {100.0 * $cell_area($name) / $free($name)}]]]
    incr total_cells $cells($name)
    set total_area [expr {$total_area + $cell_area($name)}]
    set total_free [expr {$total_free + $free($name)}]
}
puts [format $layout total [grouped $total_cells] [grouped $total_area] [grouped $total_free] \
    [format %.0f%% [expr {100.0 * $total_area / $total_free}]]]
puts $line
