# SLEW ROUND OF THE BASE REVISION
# A second round of flow/repair.tcl on the repaired database. The first round repairs hold
# alone; this one repairs the pins that the first round's extraction reads over the transition
# limit, with every untouched net on that extraction, so that only the few nets over the limit
# change and are routed again. Hold is repaired again as in every round.
set ::repair_input $::env(BUILD)/repair.odb
set ::repair_output $::env(BUILD)/slew.odb
set ::repair_parasitics $::env(BUILD)/slew
set ::repair_start_spef $::env(BUILD)/repair/dcu_%s.spef
set ::repair_sdc {}
set ::repair_slew_margin 20
set ::repair_setup_options {}
set ::repair_moved_pct 2.0
set ::repair_held_types {CLOCK}
set ::repair_kinds {slew}

# As in the ECO round, the changed nets are routed on guides from a session without the kept
# wires (among them a first trial's 110 changed nets took guides of 1.85 times their
# half-perimeter), new buffers go on their nets' old wires, and an untouched net that loses its
# wire at a marker or to a diode is routed again on guides from that wire.
set ::repair_saved_guides 1
set ::repair_route_buffers 1
set ::repair_route_reach 20.0
set ::repair_own_guides 1

# In the first round the router spent 50 of its 58 minutes in iterations 5 to 7, its passes on
# the guides' tiles and the stubborn tiles, for 98 markers down to 42; the next attempt, with
# the nets at the markers routed again, ended with none. Here the first attempts stop after
# iteration 4.
set ::repair_first_iterations 4
source flow/repair.tcl
