proc fail {message} {
    puts "route_detours: FAIL $message"
    exit 1
}

# The check routes the tree stage's database (DESIGN, by default BUILD/cts.odb) in an openroad
# run of its own, so that the route stage's routes are left as they are.
if {![info exists ::env(BUILD)]} {
    fail "BUILD names no build folder"
}
set database [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "$::env(BUILD)/cts.odb"}]
if {![file readable $database]} {
    fail "cannot read the database $database"
}
source flow/settings.tcl
if {[catch {read_db $database} message]} {
    fail "read_db $database: $message"
}
set ::clock_tree_built 1
read_constraints
source flow/route_common.tcl
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block to route"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report_name [expr {[info exists ::env(DETOUR_REPORT)] ? $::env(DETOUR_REPORT) : "$build/route_detours.rpt"}]

# LIMITS
# Nets under 20 um are left out, since a route there is mostly the gcell's own length. On the
# tree of int_released 409 nets routed over three times their half-perimeter, and the route
# stage's global route read -8.5 ns there. After the placement change at the odd bank's mouths
# 264 did, and it read -1.6 ns (runs record *Placement at the odd bank's spine mouths*).
# A few long detours break timing where the count stays low: int5_overflow had 156 such nets
# and read -1.568 ns, from single nets of 3.5 to 4.3 mm on half-perimeters of 0.27 to 0.9 mm.
# So any net over five times its half-perimeter and longer than 1.5 mm fails the check, and so
# does a region whose detoured nets' drivers stand there and whose wire beyond their
# half-perimeters exceeds 40 mm (58 and 55 mm in bank 0's channels and the spine beside it in
# int5_overflow, 35 mm in the next region).
set shortest 20.0
set ratio_limit 3.0
set count_limit [expr {[info exists ::env(DETOUR_LIMIT)] ? $::env(DETOUR_LIMIT) : 300}]
set long_ratio 5.0
set long_length 1500.0
set region_limit 40000.0

# REGIONS
# Taken from the macros: each bank's column, the stack's height, and beside each bank's spine
# edge a strip of the mouth buffers and the spine's partial blockage (105 um) on both sides of
# the edge.
set edge_width 105.0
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
    set bank_x0($bank) inf
    set bank_x1($bank) -inf
}
set stack_y0 inf
set stack_y1 -inf
set macro_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set bank [macro_bank $inst]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $dbu}}] x0 y0 x1 y1
    set bank_x0($bank) [expr {min($bank_x0($bank), $x0)}]
    set bank_x1($bank) [expr {max($bank_x1($bank), $x1)}]
    set stack_y0 [expr {min($stack_y0, $y0)}]
    set stack_y1 [expr {max($stack_y1, $y1)}]
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
}
set spine_x0 $bank_x1(0)
set spine_x1 $bank_x0(1)

proc region {x y} {
    upvar #0 bank_x0 bank_x0 bank_x1 bank_x1 stack_y0 stack_y0 stack_y1 stack_y1 spine_x0 spine_x0 spine_x1 spine_x1 \
        edge_width edge_width macro_boxes macro_boxes
    if {$y > $stack_y1} {
        return "north band"
    }
    if {$y < $stack_y0} {
        return "south band"
    }
    if {$x < $bank_x0(0)} {
        return "west column"
    }
    if {$x > $bank_x1(1)} {
        return "east column"
    }
    if {$x >= $spine_x0 && $x <= $spine_x1} {
        if {$x < $spine_x0 + $edge_width} {
            return "spine beside bank 0"
        }
        if {$x > $spine_x1 - $edge_width} {
            return "spine beside bank 1"
        }
        return "spine middle"
    }
    set bank [expr {$x < $spine_x0 ? 0 : 1}]
    set edge [expr {$bank == 0 ? $spine_x0 - $x : $x - $spine_x1}]
    set over 0
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set over 1
        }
    }
    if {$edge < $edge_width} {
        return "bank $bank spine edge"
    }
    return [expr {$over ? "bank $bank macro rows" : "bank $bank channels"}]
}
set region_names {"north band" "south band" "west column" "east column" "spine beside bank 0" "spine middle"
    "spine beside bank 1" "bank 0 spine edge" "bank 0 channels" "bank 0 macro rows" "bank 1 spine edge"
    "bank 1 channels" "bank 1 macro rows"}

# STAGE ROUTE
# The same route as the route stage's, clock nets first, timed as the stage does.
global_route_clocks_first $build/route_detours_congestion.rpt
estimate_parasitics -global_routing
report_corners "global route"

# ROUTED LENGTH OVER HALF-PERIMETER
set lengths_file $build/route_detours_lengths.txt
report_wire_length -net [get_nets *] -global_route -file $lengths_file
set routed [dict create]
set handle [open $lengths_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^grt: (\S+) ([0-9.eE+-]+) } $line -> name length]} {
        dict set routed [string map {\\ {}} $name] $length
    }
}
close $handle
if {[dict size $routed] == 0} {
    fail "$lengths_file holds no global route length"
}

set measured 0
set missing 0
set detours {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set driver [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$half_perimeter < $shortest} continue
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $routed $name]} {
        incr missing
        continue
    }
    incr measured
    set length [dict get $routed $name]
    if {$length > $ratio_limit * $half_perimeter} {
        lappend detours [list [expr {$length - $half_perimeter}] $name $half_perimeter $length $driver]
    }
}
if {$measured == 0} {
    fail "no net of $shortest um or more has a global route"
}
# A net that the router left without a route is counted, and too many of them stop the check.
if {$missing > $measured / 100} {
    fail "$missing of [expr {$measured + $missing}] nets of $shortest um or more have no global route"
}

# FIRST PASS
# The overflow that the first pass leaves is where the later passes detour, so it is counted by
# region. A global route after another one in the same openroad run differs from a fresh one (8.06 m
# of wire against 8.14 m on int_released), so the first pass comes after the measured route.
set first_pass $build/route_detours_first_pass.rpt
file delete -force $first_pass
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $first_pass
if {![file readable $first_pass]} {
    fail "the first pass wrote no congestion report $first_pass"
}
set overflow [dict create]
foreach name $region_names {
    dict set overflow $name 0
}
set handle [open $first_pass]
set pending {}
set total_overflow 0
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^comment: capacity:(-?\d+) usage:(-?\d+) overflow:(-?\d+)$} $line -> capacity usage amount]} {
        set pending $amount
    } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        if {$pending eq {}} {
            close $handle
            fail "$first_pass: a box without an overflow before it: $line"
        }
        dict incr overflow [region [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $pending
        incr total_overflow $pending
        set pending {}
    } elseif {$line ne "" && ![regexp {^(violation type: |srcs: )} $line]} {
        close $handle
        fail "$first_pass: cannot read the line '$line'"
    }
}
close $handle

# REPORT
set detours [lsort -real -decreasing -index 0 $detours]
set over_five [llength [lmap detour $detours {expr {[lindex $detour 3] > 5 * [lindex $detour 2] ? 1 : [continue]}}]]
set extra 0.0
set long_detours {}
set region_extra [dict create]
foreach detour $detours {
    lassign $detour excess name half_perimeter length driver
    set extra [expr {$extra + $excess}]
    if {$length > $long_ratio * $half_perimeter && $length > $long_length} {
        lappend long_detours $name
    }
    if {$driver eq ""} {
        set where "no cell driver"
    } else {
        set where [region [expr {[lindex $driver 2] / $dbu}] [expr {[lindex $driver 3] / $dbu}]]
    }
    dict set region_extra $where [expr {([dict exists $region_extra $where] ? [dict get $region_extra $where] : 0.0) + $excess}]
}
set report [open $report_name w]
puts $report [format "%d of %d nets of %.0f um or more route over %.0f times their half-perimeter (%d over 5 times), %.0f um beyond their half-perimeters" \
    [llength $detours] $measured $shortest $ratio_limit $over_five $extra]
puts $report [format "%d nets route over %.0f times their half-perimeter and longer than %.0f um" \
    [llength $long_detours] $long_ratio $long_length]
puts $report ""
puts $report [format "%-40s %10s %10s %6s  %-28s %-18s %s" net half_perim routed ratio driver cell "driver region"]
foreach detour [lrange $detours 0 19] {
    lassign $detour excess name half_perimeter length driver
    lassign $driver driver_name master x y
    set where [expr {$driver eq "" ? "-" : [region [expr {$x / $dbu}] [expr {$y / $dbu}]]}]
    puts $report [format "%-40s %10.1f %10.1f %6.2f  %-28s %-18s %s" $name $half_perimeter $length \
        [expr {$length / $half_perimeter}] $driver_name $master $where]
}
puts $report ""
puts $report "wire beyond the half-perimeter of the nets over $ratio_limit times, by the driver's region (um)"
foreach name [concat $region_names [list "no cell driver"]] {
    if {[dict exists $region_extra $name]} {
        puts $report [format "  %-22s %8.0f" $name [dict get $region_extra $name]]
    }
}
puts $report ""
puts $report "$missing nets of $shortest um or more without a global route"
puts $report "first-pass overflow by region, $total_overflow in all"
foreach name $region_names {
    puts $report [format "  %-22s %6d" $name [dict get $overflow $name]]
}
close $report
set handle [open $report_name]
puts -nonewline [read $handle]
close $handle

set failures {}
if {[llength $detours] > $count_limit} {
    lappend failures "[llength $detours] nets route over $ratio_limit times their half-perimeter, more than $count_limit"
}
if {[llength $long_detours] > 0} {
    lappend failures "[llength $long_detours] nets route over $long_ratio times their half-perimeter and longer than $long_length um ([join [lrange $long_detours 0 4] {, }])"
}
dict for {name excess} $region_extra {
    if {$excess > $region_limit} {
        lappend failures [format "the detoured nets driven from %s run %.0f um beyond their half-perimeters, more than %.0f" $name $excess $region_limit]
    }
}
if {$failures ne {}} {
    foreach failure [lrange $failures 0 end-1] {
        puts "route_detours: FAIL $failure"
    }
    fail "[lindex $failures end] (see $report_name)"
}
puts "route_detours: PASS [llength $detours] nets over $ratio_limit times their half-perimeter, at most $count_limit, none over $long_ratio times and $long_length um, no region over $region_limit um beyond"
