set build $::env(BUILD)
set database [expr {[info exists ::env(AUDIT_DB)] ? $::env(AUDIT_DB) : "$build/global_place.odb"}]
set out [expr {[info exists ::env(AUDIT_OUT)] ? $::env(AUDIT_OUT) : "$build/cone_audit.txt"}]
set margin [expr {[info exists ::env(AUDIT_MARGIN)] ? $::env(AUDIT_MARGIN) : 1.5}]

proc fail {message} {
    puts "cone_audit: FAIL $message"
    exit 1
}

if {![string is double -strict $margin]} {
    fail "margin $margin is not a number of ns"
}
set ::corners slow
source flow/settings.tcl

# PLACED DATABASE
if {![file readable $database]} {
    fail "cannot read the database $database"
}
if {[catch {read_db $database} message]} {
    fail "read_db $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    fail "$database holds no placed design"
}
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    fail "$database has $unplaced unplaced instances"
}

# Clocks stay ideal because ::clock_tree_built is left unset, and the SDC keeps its uncertainty.
if {[catch {read_constraints} message]} {
    fail "constraints: $message"
}
if {[llength [all_clocks]] == 0} {
    fail "no clock defined"
}
if {[catch {check_constraints $build/cone_audit_check_setup.rpt} message]} {
    fail "check_setup: $message"
}

# ELECTRICAL REPAIR
# Global placement keeps the buffer trees that its timing-driven passes built halfway through,
# so slew and fan-out are repaired once more at the final positions, as the placement stage
# does. Setup is not repaired, so no rebuffer chain hides the depth of a cone.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

set worst [sta::worst_slack_cmd max]
if {$worst > 1e29} {
    fail "no constrained endpoint"
}

# CONES
# A cone is named by its endpoint bus and its start point bus, with bit indices and the
# synthesis suffix of the register dropped. Macro and clock gate pins keep their pin bus.
proc bus_name {pin} {
    if {[$pin is_top_level_port]} {
        set name [get_full_name $pin]
    } else {
        set inst [$pin instance]
        set name [regsub {\$_[A-Z0-9_]+_$} [get_full_name $inst] ""]
        set cell [get_property $inst ref_name]
        set port [get_property $pin lib_pin_name]
        if {![string match "sg13g2_*df*" $cell] || $port ni {D Q Q_N}} {
            append name /$port
        }
    }
    return [regsub -all {\[[0-9]+\]} $name ""]
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
set cones [dict create]
set endpoints {}
set captures [dict create]
set capture_slack [dict create]
foreach path_end $paths {
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    set start_pin [get_property [lindex $points 0] pin]
    set end_pin [get_property [lindex $points end] pin]
    set depth 0
    set buffers 0
    set inverters 0
    foreach point [lrange $points 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        incr depth
        set cell [get_property [$pin instance] ref_name]
        if {[string match "sg13g2_buf_*" $cell]} {
            incr buffers
        } elseif {[string match "sg13g2_inv_*" $cell]} {
            incr inverters
        }
    }
    set key [list [bus_name $end_pin] [bus_name $start_pin]]

    # A flop fed straight from a macro's DOUT has no logic to re-pipeline, and its slack is the
    # macro's access time. It is reported on its own and kept out of the list.
    if {$depth == 0 && ![$start_pin is_top_level_port]
        && [get_property [$start_pin instance] ref_name] in $macro_masters} {
        dict incr captures $key
        if {![dict exists $capture_slack $key] || $slack < [dict get $capture_slack $key]} {
            dict set capture_slack $key $slack
        }
        continue
    }
    lappend endpoints [list $key [get_full_name $end_pin] [get_full_name $start_pin] $slack $depth $buffers $inverters]
    if {![dict exists $cones $key]} {
        dict set cones $key [list 0 $slack $depth $buffers $inverters 0]
    }
    set entry [dict get $cones $key]
    lset entry 0 [expr {[lindex $entry 0] + 1}]
    lset entry 5 [expr {max([lindex $entry 5], $depth)}]
    dict set cones $key $entry
}

# REPORT
set tns [expr {1e9 * [sta::total_negative_slack_cmd max]}]
set handle [open $out w]
puts $handle "cone audit of $database"
puts $handle "slow corner, func mode, ideal clocks, placement estimate, repair_design only"
puts $handle [format "margin %.3f ns: %d endpoints in %d cones; worst slack %.3f ns, TNS %.1f ns" \
    $margin [llength $endpoints] [dict size $cones] [expr {1e9 * $worst}] $tns]
puts $handle ""
puts $handle "depth counts the cells after the start point on the worst path of the cone, deepest the most of any endpoint"
puts $handle [format "%8s %6s %6s %7s %4s %4s  %-44s %s" worst count depth deepest buf inv endpoint "start point"]
dict for {key entry} $cones {
    lassign $entry count slack depth buffers inverters deepest
    puts $handle [format "%8.3f %6d %6d %7d %4d %4d  %-44s %s" $slack $count $depth $deepest $buffers $inverters {*}$key]
}

set capture_count [tcl::mathop::+ 0 {*}[dict values $captures]]
puts $handle "\nmacro captures, DOUT straight to a flop: $capture_count endpoints in [dict size $captures] buses, not in the list"
puts $handle [format "%8s %6s  %-44s %s" worst count endpoint "start point"]
foreach {key slack} [lsort -real -index 1 -stride 2 $capture_slack] {
    puts $handle [format "%8.3f %6d  %-44s %s" $slack [dict get $captures $key] {*}$key]
}

puts $handle "\nby endpoint bus"
set buses [dict create]
dict for {key entry} $cones {
    set bus [lindex $key 0]
    lassign [expr {[dict exists $buses $bus] ? [dict get $buses $bus] : {0 0 0 1e9}}] count starts depth slack
    dict set buses $bus [list [expr {$count + [lindex $entry 0]}] [expr {$starts + 1}] \
        [expr {max($depth, [lindex $entry 5])}] [expr {min($slack, [lindex $entry 1])}]]
}
puts $handle [format "%8s %6s %6s %7s  %s" worst count starts deepest endpoint]
foreach {bus entry} [lsort -real -index {1 3} -stride 2 $buses] {
    lassign $entry count starts depth slack
    puts $handle [format "%8.3f %6d %6d %7d  %s" $slack $count $starts $depth $bus]
}

puts $handle "\nendpoints by cone"
puts $handle [format "%8s %6s %4s %4s  %-52s %s" slack depth buf inv endpoint "start point"]
foreach key [dict keys $cones] {
    puts $handle "[lindex $key 0] <- [lindex $key 1]"
    foreach endpoint $endpoints {
        lassign $endpoint cone end_name start_name slack depth buffers inverters
        if {$cone ne $key} continue
        puts $handle [format "%8.3f %6d %4d %4d  %-52s %s" $slack $depth $buffers $inverters $end_name $start_name]
    }
}
close $handle

puts [format "cone_audit: %d endpoints under %.3f ns in %d cones, and %d macro captures, worst %.3f ns, written to %s" \
    [llength $endpoints] $margin [dict size $cones] $capture_count [expr {1e9 * $worst}] $out]
