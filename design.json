{
  "top": "dcu",
  "files": [
    "rtl/dcu_pkg.sv",
    "rtl/ecc_encode.sv",
    "rtl/ecc_check.sv",
    "rtl/ecc_decode.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_data.sv",
    "rtl/sram_tag.sv",
    "rtl/sram_ecc.sv",
    "rtl/ring_start.sv",
    "rtl/ring_sender.sv",
    "rtl/ring_receiver.sv",
    "rtl/error_log.sv",
    "rtl/ring_registers.sv",
    "rtl/ring_node.sv",
    "rtl/mbist_port.sv",
    "rtl/dcu_bank.sv",
    "rtl/dcu_arbiter.sv",
    "rtl/dcu_lookup.sv",
    "rtl/dcu_aligner.sv",
    "rtl/dcu_load_pipe.sv",
    "rtl/dcu_store_queue.sv",
    "rtl/dcu_store_pipe.sv",
    "rtl/dcu_lru.sv",
    "rtl/dcu_fill.sv",
    "rtl/dcu_victim.sv",
    "rtl/dcu_engine.sv",
    "rtl/dcu_control.sv",
    "rtl/dcu_events.sv",
    "rtl/dcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcu_tb",
    "files": [
      "tb/dcu_tb_pkg.sv",
      "tb/dcu_ref_model_pkg.sv",
      "tb/dcu_traffic_pkg.sv",
      "tb/dcu_biu_model.sv",
      "tb/dcu_load_agent.sv",
      "tb/dcu_store_agent.sv",
      "tb/dcu_ring_agent.sv",
      "tb/dcu_mbist_agent.sv",
      "tb/dcu_port_monitor.sv",
      "tb/dcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crossing",
      "+test=store_load",
      "+test=miss_backpressure",
      "+test=ecc_errors",
      "+test=parity_errors",
      "+test=ring_settings",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=mbist",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dcu_ref_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loads_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}