{
  "top": "dcu",
  "files": ["tests/cases/fourstate_unreset/dcu.sv"],
  "clocks": [{"port": "clk", "period_ns": 7.142}, {"port": "ring_clk", "period_ns": 50.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}]
}
