# VIEW names a corner or a mode, and each is written by an openroad run of its own.
set view $::env(VIEW)
set ::corners [expr {$view in {slow typ fast} ? [list $view] : {slow}}]
source flow/settings.tcl
read_db $build/final.odb
set views $build/views
file mkdir $views
set ::clock_tree_built 1

# A timing model counts the input driver into every arc, which the integrating level adds
# again with its own driver. The SDC is therefore read without set_driving_cell.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}

# SDC, LEF AND NETLIST
if {$view in {func shift}} {
    if {$view eq "func"} {
        read_constraints
        write_abstract_lef -bloat_occupied_layers $views/dcu.lef
        file copy -force $build/final.v $views/dcu.v
    } else {
        read_sdc constraints/dcu_shift.sdc
    }
    write_sdc -no_timestamp $views/dcu_$view.sdc
    exit
}

# One corner must be loaded alone, or the fast view takes the slow clock-to-output times.
set loaded [sta::scenes]
if {$loaded ne [list $view]} {
    utl::error FLW 901 "views for $view need that corner alone, but this run loaded $loaded"
}
read_constraints

# PARASITICS
source flow/extract.tcl
extract_corner $view $views/dcu_$view.spef
read_spef $views/dcu_$view.spef

# TIMING MODEL
puts [format "views: %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $view \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $view] max]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $view] max]}] \
    [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $view] min]}] \
    [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene $view] min]}]]
write_timing_model -library_name dcu_$view -cell_name dcu $views/dcu_$view.lib
