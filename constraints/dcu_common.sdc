set clk_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# CLOCKS
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CLOCK CROSSINGS
# Settings and error snapshots cross between clk and ring_clk as words under a request and
# acknowledge handshake. Only their skew matters, so each direction is bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
# Same handshake in the other direction.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
# The receiving side samples only after the handshake, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS
# rst_n is asserted asynchronously and released through its synchronizer, so the port has no
# input delay. Its wire to the synchronizer (every clk register in shift) gets one clk period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# Release is synchronized, so removal at the port is not timed.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is handled like rst_n, within one ring_clk period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# Release is synchronized in the ring domain.
set_false_path -hold -from [get_ports ring_rst_n]

# DESIGN RULES
set_max_transition 0.9 [current_design]
set_max_transition -clock_path 0.6 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
