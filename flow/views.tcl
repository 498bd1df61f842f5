# VIEW names a corner or a mode, and each is written by an openroad run of its own. VIEW_DESIGN,
# VIEW_FOLDER and VIEW_NAME select a revision's database, output folder and file names, and
# VIEW_SDC the constraints of the mode (func for the corners).
set view $::env(VIEW)
set ::corners [expr {$view in {slow typ fast} ? [list $view] : {slow}}]
source flow/settings.tcl

set design [expr {[info exists ::env(VIEW_DESIGN)] ? $::env(VIEW_DESIGN) : "$build/final.odb"}]
set views [expr {[info exists ::env(VIEW_FOLDER)] ? $::env(VIEW_FOLDER) : "$build/views"}]
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "dcu"}]
set mode [expr {$view eq "shift" ? "shift" : "func"}]
set sdc_files [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/dcu_$mode.sdc"}]
if {![llength $sdc_files]} {
    utl::error FLW 904 "no SDC given for mode $mode of $name"
}

read_db $design
file mkdir $views
set ::clock_tree_built 1

# A timing model counts the input driver into every arc, which the integrating level adds
# again with its own driver. The corners therefore read the SDC without set_driving_cell.
if {$view in {slow typ fast}} {
    rename set_driving_cell set_driving_cell_skipped
    proc set_driving_cell {args} {}
}
foreach sdc $sdc_files {
    read_sdc $sdc
}

# SDC, LEF AND NETLIST
if {$view in {func shift}} {
    write_sdc -no_timestamp $views/${name}_$view.sdc
    if {$view eq "shift"} {
        exit
    }
    write_abstract_lef -bloat_occupied_layers $views/$name.lef

    set fillers {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match "sg13g2_fill_*" [$master getName]] || [string match "sg13g2_decap_*" [$master getName]]} {
                lappend fillers [$master getName]
            }
        }
    }
    write_verilog -remove_cells $fillers $views/$name.v
    exit
}

# One corner must be loaded alone, or the fast view takes the slow clock-to-output times.
set loaded [sta::scenes]
if {$loaded ne [list $view]} {
    utl::error FLW 901 "views for $view need that corner alone, but this run loaded $loaded"
}

# PARASITICS
source flow/extract.tcl
extract_corner $view $views/${name}_$view.spef
read_spef $views/${name}_$view.spef

# TIMING MODEL
set scene [sta::find_scene $view]
puts [format "views: %s %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $name $view \
    [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]

# Clock arrival at the flops and at the macros, which the neighbours balance against.
foreach clock [all_clocks] {
    set arrivals [dict create flop {} macro {}]
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "macro" : "flop"}]
        dict lappend arrivals $kind $arrival
    }
    if {![llength [dict get $arrivals flop]]} {
        utl::error FLW 905 "clock [get_property $clock name] reaches no flop at $view"
    }
    dict for {kind values} $arrivals {
        if {![llength $values]} continue
        puts [format "views: %s %s %s arrival at %d %s clock pins, earliest %.3f, mean %.3f, latest %.3f ns" \
            $name $view [get_property $clock name] [llength $values] $kind [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
}

write_timing_model -library_name ${name}_$view -cell_name [[ord::get_db_block] getName] $views/${name}_$view.lib
