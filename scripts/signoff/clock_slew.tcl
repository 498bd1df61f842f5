set mode $::env(MODE)
set corner $::env(CORNER)
set ::corners [list $corner]
source flow/settings.tcl
source scripts/signoff/load_design.tcl
load_design clock_slew $::env(DESIGN)

# The limit is the SDC's set_max_transition -clock_path, recorded as the SDC is read.
set ::clock_path_limit ""
rename set_max_transition set_max_transition_recorded
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value [lindex [lsearch -inline -all -not -glob $args -*] 0]
        if {$::clock_path_limit eq "" || $value < $::clock_path_limit} {
            set ::clock_path_limit $value
        }
    }
    uplevel 1 [list set_max_transition_recorded {*}$args]
}

set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    if {[catch {read_sdc $sdc} message]} {
        fail clock_slew "$sdc not read: $message"
    }
}
if {$clock_path_limit eq ""} {
    fail clock_slew "no set_max_transition -clock_path in $::env(SDC)"
}
load_parasitics clock_slew $corner
set_propagated_clock [all_clocks]
report_checks -path_delay max > /dev/null

# Every instance pin that the timer places in a clock network: tree buffers, clock gates and
# the register and macro clock pins.
set checked 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [get_cells *]] {
    if {![llength [get_property $pin clocks]]} continue
    set slew [get_property $pin slew_max]
    incr checked
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_path_limit} {
        incr over
        if {$over <= 20} {
            puts [format "clock_slew: %s %s %s %.3f ns" $mode $corner [get_full_name $pin] $slew]
        }
    }
}
if {$checked == 0} {
    fail clock_slew "no clock pins found in mode $mode"
}
puts [format "clock_slew: %s %s, %d clock pins, worst %.3f ns at %s (limit %.3f ns)" \
    $mode $corner $checked $worst $worst_pin $clock_path_limit]
if {$over} {
    fail clock_slew "$over clock pins over $clock_path_limit ns in mode $mode at $corner"
}
puts "clock_slew: PASS"
