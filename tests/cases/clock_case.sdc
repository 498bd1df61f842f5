create_clock -name clk -period 7.142 [get_ports clk]
set_max_transition 0.9 [current_design]
set_max_transition -clock_path 0.6 [all_clocks]
