set build $::env(BUILD)
set database [expr {[info exists ::env(WIRE_DB)] ? $::env(WIRE_DB) : "$build/final.odb"}]
set spef [expr {[info exists ::env(WIRE_SPEF)] ? $::env(WIRE_SPEF) : "$build/views/dcu_slow.spef"}]
set out [expr {[info exists ::env(WIRE_OUT)] ? $::env(WIRE_OUT) : "$build/wire_calibration"}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set helper [file join [file dirname [info script]] wire_calibration.py]

proc fail {message} {
    puts "wire_calibration: FAIL $message"
    exit 1
}

# The SPEF is the slow corner's, so only that corner is loaded.
set ::corners slow
source flow/settings.tcl
set scene [sta::find_scene slow]
file mkdir $out

# ROUTED DATABASE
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

set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1] {
    lappend ends [list [get_property $path_end endpoint] [get_property $path_end slack]]
}
set worst_pins {}
foreach end [lrange [lsort -real -index 1 $ends] 0 49] {
    lappend worst_pins [lindex $end 0]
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
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1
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
