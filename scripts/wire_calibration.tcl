set build $::env(BUILD)
set database [expr {[info exists ::env(WIRE_DB)] ? $::env(WIRE_DB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(WIRE_SPEF)] ? $::env(WIRE_SPEF) : "$build/views/dcu_slow.spef"}]
set out [expr {[info exists ::env(WIRE_OUT)] ? $::env(WIRE_OUT) : "$build/wire_calibration"}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set helper [file join [file dirname [info script]] wire_calibration.py]
set endpoint_count [expr {[info exists ::env(WIRE_ENDPOINTS)] ? $::env(WIRE_ENDPOINTS) : 300}]
set path_count [expr {[info exists ::env(WIRE_PATHS)] ? $::env(WIRE_PATHS) : 100}]

proc fail {message} {
    puts "wire_calibration: FAIL $message"
    exit 1
}

# The SPEF is the slow corner's, so only that corner is loaded.
set ::corners slow
source flow/settings.tcl
set scene [sta::find_scene slow]
file mkdir $out

if {![file readable $database]} {
    fail "cannot read the database $database"
}
if {[catch {read_db $database} message]} {
    fail "read_db $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}

# ESTIMATES ONLY
# With WIRE_ESTIMATES_ONLY set, a database with its tree (cts.odb) is read under both estimates,
# with the values in force and then with the fitted ones of a run into the same folder.
if {[info exists ::env(WIRE_ESTIMATES_ONLY)]} {
    set ::clock_tree_built 1
    read_constraints
    source flow/route_common.tcl
    global_route -congestion_iterations 30 -allow_congestion
    set value_sets {"values in force" ""}
    if {[file readable $out/calibrated.tcl]} {
        lappend value_sets "fitted values" $out/calibrated.tcl
    }
    foreach {label file} $value_sets {
        if {$file ne ""} {
            source $file
        }
        estimate_parasitics -placement
        report_corners "$label, placement estimate"
        estimate_parasitics -global_routing
        report_corners "$label, global routes"
    }
    exit
}

# ROUTED DATABASE
if {![grt::have_detailed_route $block]} {
    fail "$database has no detailed routing"
}
set ::clock_tree_built 1
read_constraints

# Signal and clock nets with a driver and a load, by their database names.
set nets {}
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net isSpecial] || [$db_net getSigType] ni {SIGNAL CLOCK}} continue
    set pins [expr {[$db_net getITermCount] + [$db_net getBTermCount]}]
    if {$pins < 2} continue
    lappend nets [list $net [$db_net getName] [string tolower [$db_net getSigType]] $pins]
}
if {[llength $nets] == 0} {
    fail "$database has no signal net"
}

# Wire capacitance in fF. The estimator reduces its networks as it builds them, so only an
# extracted net has resistors to add up (ohm), and the helper derives an estimate's resistance
# from its lengths.
proc record_nets {label} {
    set column {}
    foreach entry $::nets {
        set net [lindex $entry 0]
        set value [format "%.5g" [expr {1e15 * [sta::Net_wire_capacitance $net $::scene max]}]]
        if {$label eq "extracted"} {
            lappend value [format "%.5g" [rsz::sum_parasitic_network_resist $net]]
        }
        lappend column $value
    }
    set ::net_columns($label) $column
}

# The worst setup endpoints of the extraction, and their slack under each parasitics source.
proc record_slack {label} {
    record_paths $label
    set column {}
    foreach pin $::worst_pins {
        lappend column [format "%.4f" [get_property $pin slack_max]]
    }
    set ::slack_columns($label) $column
}

proc write_tables {labels} {
    set handle [open $::out/nets.csv w]
    set header {net type pins}
    foreach label $labels {
        lappend header ${label}_c
        if {$label eq "extracted"} {
            lappend header extracted_r
        }
    }
    puts $handle [join $header ,]
    set row 0
    foreach entry $::nets {
        set line [lrange $entry 1 3]
        foreach label $labels {
            lappend line {*}[lindex $::net_columns($label) $row]
        }
        puts $handle [join $line ,]
        incr row
    }
    close $handle

    set handle [open $::out/slack.csv w]
    puts $handle [join [concat endpoint $labels] ,]
    set row 0
    foreach pin $::worst_pins {
        set line [list [get_full_name $pin]]
        foreach label $labels {
            lappend line [lindex $::slack_columns($label) $row]
        }
        puts $handle [join $line ,]
        incr row
    }
    close $handle
}

# Values now in force, in kOhm/um and pF/um, and ohm a cut.
proc write_values {file} {
    set tech [ord::get_db_tech]
    set handle [open $file w]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set db_layer [$tech findLayer $layer]
        puts $handle [format "layer %s %.6g %.6g" $layer \
            [expr {1e-9 * [est::layer_resistance $db_layer $::scene]}] \
            [expr {1e6 * [est::layer_capacitance $db_layer $::scene]}]]
    }
    foreach via {Via1 Via2 Via3 Via4} {
        puts $handle [format "via %s %.6g" $via [[$tech findLayer $via] getResistance]]
    }
    puts $handle [format "signal %.6g %.6g" [expr {1e-9 * [est::wire_signal_resistance $::scene]}] \
        [expr {1e6 * [est::wire_signal_capacitance $::scene]}]]
    puts $handle [format "clock %.6g %.6g" [expr {1e-9 * [est::wire_clk_resistance $::scene]}] \
        [expr {1e6 * [est::wire_clk_capacitance $::scene]}]]
    close $handle
}
write_values $out/values_old.txt
set clock_values [list [expr {1e-9 * [est::wire_clk_resistance $scene]}] [expr {1e6 * [est::wire_clk_capacitance $scene]}]]

# EXTRACTION
if {![file readable $spef]} {
    fail "cannot read the SPEF $spef"
}
if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef: $message"
}
set annotated 0
foreach entry $nets {
    if {[rsz::sum_parasitic_network_resist [lindex $entry 0]] > 0} {
        incr annotated
    }
}
if {$annotated < [llength $nets]} {
    fail "$spef annotates $annotated of [llength $nets] nets of $database"
}
puts "wire_calibration: $annotated of [llength $nets] nets annotated from $spef"
record_nets extracted

# WORST PATHS
# The worst paths of the extraction are timed again under each estimate through the same pins,
# so that a difference is one of wires and not of another path becoming the worst.
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1] {
    lappend ends [list $path_end [get_property $path_end slack]]
}
set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$endpoint_count - 1}]]
set worst_pins {}
set path_specs {}
foreach end $ends {
    set points [get_property [lindex $end 0] points]
    lappend worst_pins [get_property [lindex $points end] pin]
    if {[llength $path_specs] >= $path_count} continue
    set spec {}
    foreach point [lrange $points 0 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend spec -through $pin
        }
    }
    lappend path_specs [concat $spec -to [get_property [lindex $points end] pin]]
}
if {[llength $worst_pins] == 0} {
    fail "no constrained endpoint in $database"
}

proc record_paths {label} {
    set file $::out/paths_$label.json
    file delete $file
    foreach spec $::path_specs {
        report_checks -path_delay max {*}$spec -format json -fields {cap slew} >> $file
    }
}
record_slack extracted

# ROUTED LENGTHS
# The per-net lines that report_wire_length prints go to a file beside its table.
utl::redirectFileBegin $out/routed_lengths.log
report_wire_length -net * -detailed_route -verbose -file $out/routed_lengths.csv
utl::redirectFileEnd

# GLOBAL ROUTE
# The global router leaves every net that has a detailed wire alone, so the wires are
# destroyed in this session first. Layers and adjustments are those of the route stage.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source flow/route_common.tcl
global_route -congestion_iterations 30 -allow_congestion

utl::redirectFileBegin $out/global_lengths.log
report_wire_length -net * -global_route -verbose -file $out/global_lengths.csv
utl::redirectFileEnd

# ESTIMATES WITH THE VALUES IN FORCE
estimate_parasitics -global_routing
record_nets global
record_slack global
estimate_parasitics -placement
record_nets placement
record_slack placement
write_tables {extracted global placement}

# FIT
if {[catch {exec $python $helper fit $out 2>@1} report]} {
    puts $report
    fail "no fit from the tables in $out"
}
puts $report

# DELAY FIT
# The values above fit the capacitance of the nets, and the worst paths still read faster than
# extracted, because they pass nets that detour round the macro rows. Each estimate's
# capacitance then takes one common factor, which makes the mean slack difference over the
# worst endpoints zero. Resistance keeps its fit. The clock values stay as they were: the tree is
# balanced on them, and their fit moved the launch clock of the worst paths further from the
# extraction (0.110 to 0.134 ns early on the build of the current flow).
source $out/calibrated.tcl
lassign $clock_values resistance capacitance
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
set tech [ord::get_db_tech]
set layer_values {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set db_layer [$tech findLayer $layer]
    lappend layer_values $layer [expr {1e-9 * [est::layer_resistance $db_layer $scene]}] \
        [expr {1e6 * [est::layer_capacitance $db_layer $scene]}]
}
set signal_values [list [expr {1e-9 * [est::wire_signal_resistance $scene]}] \
    [expr {1e6 * [est::wire_signal_capacitance $scene]}]]

proc mean_difference {} {
    set sum 0.0
    foreach pin $::worst_pins extracted $::slack_columns(extracted) {
        set sum [expr {$sum + [get_property $pin slack_max] - $extracted}]
    }
    return [expr {$sum / [llength $::worst_pins]}]
}

proc apply_factor {source factor} {
    if {$source eq "placement"} {
        lassign $::signal_values resistance capacitance
        set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    } else {
        foreach {layer resistance capacitance} $::layer_values {
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        }
    }
    estimate_parasitics -$source
    return [mean_difference]
}

# Secant steps from factors 1.0 and 1.1.
foreach source {placement global_routing} {
    set low 1.0
    set low_error [apply_factor $source $low]
    set high 1.1
    set high_error [apply_factor $source $high]
    set first_error $low_error
    for {set step 0} {$step < 4 && abs($high_error) > 0.005} {incr step} {
        if {$high_error == $low_error} {
            fail "the $source estimate's slack does not follow its capacitance"
        }
        set next [expr {$high - $high_error * ($high - $low) / ($high_error - $low_error)}]
        set low $high
        set low_error $high_error
        set high $next
        set high_error [apply_factor $source $high]
    }
    if {abs($high_error) > 0.005 || $high < 0.5 || $high > 2.0} {
        fail "no factor for the $source estimate (last $high, mean difference $high_error ns)"
    }
    set factor($source) $high
    puts [format "wire_calibration: %s estimate, capacitance times %.4f, mean slack difference over %d endpoints %.3f to %.3f ns" \
        $source $high [llength $worst_pins] $first_error $high_error]
}

# FITTED VALUES
# The placement factor acts on set_wire_rc -signal, the global-route one on every layer.
set handle [open $out/calibrated.tcl w]
foreach {layer resistance capacitance} $layer_values {
    puts $handle [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer $resistance \
        [expr {$capacitance * $factor(global_routing)}]]
}
foreach via {Via1 Via2 Via3 Via4} {
    puts $handle [format "set_layer_rc -via %s -resistance %.5E" $via [expr {1e-3 * [[$tech findLayer $via] getResistance]}]]
}
lassign $signal_values resistance capacitance
puts $handle [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E" $resistance [expr {$capacitance * $factor(placement)}]]
puts $handle [format "set_wire_rc -clock -resistance %.5E -capacitance %.5E" {*}$clock_values]
close $handle

# ESTIMATES WITH THE FITTED VALUES
source $out/calibrated.tcl
write_values $out/values_new.txt
estimate_parasitics -global_routing
record_nets global_new
record_slack global_new
estimate_parasitics -placement
record_nets placement_new
record_slack placement_new
write_tables {extracted global placement global_new placement_new}

if {[catch {exec $python $helper compare $out 2>@1} report]} {
    puts $report
    fail "no comparison from $out/nets.csv"
}
puts $report
