{
  "top": "sse_core",
  "files": [
    "rtl/sse_sync.sv",
    "rtl/sse_clock_gate.sv",
    "rtl/sse_coef_ram.sv",
    "rtl/sse_step_if.sv",
    "rtl/sse_sequencer.sv",
    "rtl/sse_topo_lookup.sv",
    "rtl/sse_state_store.sv",
    "rtl/sse_source_buffer.sv",
    "rtl/sse_mac_lane.sv",
    "rtl/sse_round_sat.sv",
    "rtl/sse_apb_bridge.sv",
    "rtl/sse_regs.sv",
    "rtl/sse_core.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "sse_core_tb",
    "files": ["tb/sse_core_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=apb",
      "+test=extremes",
      "+test=lookup",
      "+test=reload",
      "+test=halt",
      "+test=stream",
      "+test=staging",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sse_model.py",
  "macros": ["fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {
    "config": "flow/sse_core_compact/setup.tcl",
    "sdc": ["constraints/sse_core_compact/sse_core_func.sdc"]
  },
  "goal": {"figure": "bench_step_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
