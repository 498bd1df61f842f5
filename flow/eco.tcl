# ECO LIMITS
# The round of flow/repair.tcl runs on the frozen routed database of dcu, with the late
# change's hold uncertainty and transition limit read after the base constraints. The ECO
# only adds and resizes cells, so the setup repair neither removes buffers nor swaps pins,
# and it may move at most 2% of the instances. The clock tree is frozen, so the wires of the
# clock nets are held through every detailed route.
set ::repair_input $::env(ECO_START)
set ::repair_output $::env(BUILD)/eco.odb
set ::repair_parasitics $::env(BUILD)/eco
set ::repair_start_spef $::env(ECO_VIEWS)/dcu_%s.spef
set ::repair_sdc {eco/dcu_eco.sdc}
set ::repair_slew_margin 10
set ::repair_setup_options {-skip_buffer_removal -skip_pin_swap}
set ::repair_moved_pct 2.0
set ::repair_kinds {slew setup hold}

# Each new buffer within 20 um of its net's old wire is put on that wire before legalization.
set ::repair_route_buffers 1
set ::repair_route_reach 20.0

# The changed nets are routed on guides from a session without the kept wires. The detailed
# router then takes up untouched neighbours to fit them in and detours those instead (_12478_
# from 57 to 525 um). Holding every untouched signal net as well stalled the route at about
# 690 markers, so only the clock nets are held.
set ::repair_saved_guides 1
set ::repair_held_types {CLOCK}

# An untouched net that loses its wire at a marker or to a diode is routed again on guides from
# that wire, not on a new global route among the kept wires.
set ::repair_own_guides 1
source flow/repair.tcl
