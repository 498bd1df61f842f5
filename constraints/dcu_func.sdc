# CLOCKS
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# MODE
# Functional mode holds scan off and keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_en]
# The reset bypass is for test only.
set_case_analysis 0 [get_ports test_mode]

source constraints/dcu_common.sdc

# NORTH: LOADS
set_input_delay {*}$clk_outside -max 3.2 [get_ports {ld?_valid ld?_addr[*] ld?_size[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {ld?_valid ld?_addr[*] ld?_size[*]}]
set_output_delay {*}$clk_outside -max 3.6 [get_ports {ld?_ready ld?_rsp_* ld_wake}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {ld?_ready ld?_rsp_* ld_wake}]

# NORTH: STORE
set_input_delay {*}$clk_outside -max 2.9 [get_ports {st_valid st_addr[*] st_be[*] st_data[*]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {st_valid st_addr[*] st_be[*] st_data[*]}]
set_output_delay {*}$clk_outside -max 3.6 [get_ports st_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports st_ready]

# SOUTH: FILL AND EVICTION
set_input_delay {*}$clk_outside -max 2.5 [get_ports {fill_req_ready fill_valid fill_id[*] fill_beat fill_poison fill_data[*] evict_ready}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {fill_req_ready fill_valid fill_id[*] fill_beat fill_poison fill_data[*] evict_ready}]
set_output_delay {*}$clk_outside -max 2.5 [get_ports {fill_req_valid fill_req_addr[*] fill_req_id[*] fill_ready evict_valid evict_addr[*] evict_beat evict_poison evict_data[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {fill_req_valid fill_req_addr[*] fill_req_id[*] fill_ready evict_valid evict_addr[*] evict_beat evict_poison evict_data[*]}]

# WEST: REGISTER RING
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# WEST: MEMORY TEST
set_input_delay {*}$clk_outside -max 3.2 [get_ports {mbist_en mbist_sel[*] mbist_addr[*] mbist_wdata[*] mbist_wmask[*] mbist_we mbist_re}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {mbist_en mbist_sel[*] mbist_addr[*] mbist_wdata[*] mbist_wmask[*] mbist_we mbist_re}]
set_output_delay {*}$clk_outside -max 3.6 [get_ports {mbist_ready mbist_rdata[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {mbist_ready mbist_rdata[*]}]

# WEST: SCAN
# Chains 0 to 6 shift on clk and chain 7 on ring_clk.
set_input_delay {*}$clk_outside -max 3.2 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$ring_outside -max 3.2 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$clk_outside -max 3.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring_outside -max 3.6 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]
