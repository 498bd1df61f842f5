set ::corners {slow}
source flow/settings.tcl
source scripts/signoff/load_design.tcl
load_design insertion_delay $::env(DESIGN)

# The specification's insertion delay at the slow corner, from each clock port to every
# register and macro clock pin that it reaches, late arrival with derates.
set limit_ns 3.0

set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    if {[catch {read_sdc $sdc} message]} {
        fail insertion_delay "$sdc not read: $message"
    }
}
load_parasitics insertion_delay slow
set_propagated_clock [all_clocks]
report_checks -path_delay max > /dev/null

# Sinks are the clock pins of registers, latches, clock gates and macros in a clock network.
set worst {}
set sum {}
set count {}
foreach pin [get_pins -of_objects [get_cells *]] {
    if {![get_property $pin is_clock]} continue
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    foreach clock $clocks {
        set name [get_property $clock name]
        dict incr count $name
        dict set sum $name [expr {[dict exists $sum $name] ? [dict get $sum $name] + $arrival : $arrival}]
        if {![dict exists $worst $name] || $arrival > [lindex [dict get $worst $name] 0]} {
            dict set worst $name [list $arrival [get_full_name $pin]]
        }
    }
}

set misses 0
set checked 0
foreach clock [all_clocks] {
    set name [get_property $clock name]
    if {![dict exists $count $name]} {
        fail insertion_delay "clock $name reaches no clock pin"
    }
    lassign [dict get $worst $name] latest latest_pin
    set sinks [dict get $count $name]
    incr checked $sinks
    puts [format "insertion_delay: %-8s %6d sinks, mean %.3f ns, worst %.3f ns at %s" \
        $name $sinks [expr {[dict get $sum $name] / $sinks}] $latest $latest_pin]
    if {$latest > $limit_ns} {
        incr misses
    }
}
if {$misses} {
    fail insertion_delay "$misses clocks over $limit_ns ns"
}
puts "insertion_delay: PASS, $checked sinks within $limit_ns ns"
