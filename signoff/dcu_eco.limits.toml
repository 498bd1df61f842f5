kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
# The block's share of the specification's 3% static drop, since the chip grid's drop adds to it
# (integration notes, Power: 1% in the block below its TopMetal2 pins, 2% to the chip grid)
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 0.6

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.06, 0.2]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.2]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.06, 0.2]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.06, 0.2]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["ld*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["fill_*", "evict_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "bench_loads_per_cycle"
min = 2.0

# OUTLINE
# About 3:2 at 53% utilization: cells and macros of about 1.87 mm2 after the tree and repair
# need a core of about 3.53 mm2 and a die of about 3.61 mm2.
[[goal]]
figure = "die_area_um2"
max = 3650000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.45
max = 1.55

# ECO
# The late change may move at most 2% of the placed cells of the frozen database.
[[goal]]
figure = "moved_cells_pct"
value = "100.0 * cells_moved / placed_cells"
max = 2.0
