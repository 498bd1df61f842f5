include = "signoff/dcu_eco.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/dcu/synth.v"
odb = "build/dcu_eco/final.odb"
gds = "build/dcu_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcu_func.sdc", "eco/dcu_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcu_shift.sdc", "eco/dcu_eco.sdc"]

# FROZEN DATABASE
# The ECO starts from the routed database of dcu and only adds and resizes cells.
[frozen]
start = "build/dcu/final.odb"
keep = ["clock_tree", "pins", "pin_order", "outline", "logic"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before the grid and chains are stitched after global placement"

[power]
workload = "test=workload"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.settings_request", "u_ring_node.settings_acknowledge", "u_ring_node.snapshot_request", "u_ring_node.snapshot_acknowledge"]
reason = "request and acknowledge of the four-phase settings and snapshot handshakes, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.settings_held"]
reason = "settings word held stable by the ring side while its request is up, and taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_held"]
reason = "error-log snapshot held stable by the clk side while its request is up, and taken in ring_clk only after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the ring_clk reset synchronizer"

# COVERAGE
[[coverage.exclude]]
module = "dcu_control"
text = ["default: begin"]
reason = "state is reset to one of five codes and state_next assigns only those codes, so the three unused codes never occur"

[[coverage.exclude]]
module = "dcu_engine"
text = ["default: begin"]
reason = "state is reset to one of six codes and state_next assigns only those codes, so the two unused codes never occur"

[[coverage.exclude]]
module = "dcu_events"
text = ["saturated_count = (total > 3'd3)"]
reason = "events come four cycles after their ARB grant and the two banks grant at most two lookups a cycle, so at most three sources of one kind are set together"

[[coverage.exclude]]
module = "dcu_fill"
text = ["reserve_valid & ~reserve_request & reserve_onehot[index]"]
reason = "the reservation is held only for the store queue head, and the head leaves only on its lookup grant, which drops the reservation at the same edge"
