# CLOCKS
# This file is read after the mode's own constraints, so its values replace the base revision's.
set_clock_uncertainty -hold 0.06 [all_clocks]

# DESIGN RULES
# Clock paths keep the 0.6 ns limit of the base constraints.
set_max_transition 0.6 [current_design]
