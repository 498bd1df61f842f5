include = "signoff/dcu.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "final"

[files]
synth = "build/dcu/synth.v"
odb = "build/dcu/$stage.odb"
gds = "build/dcu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcu_shift.sdc"]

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
