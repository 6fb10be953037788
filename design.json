{
  "top": "dea",
  "files": [
    "rtl/dea_clock_gate.v",
    "rtl/dea_cost.v",
    "rtl/dea_edge_detector.v",
    "rtl/dea_input.v",
    "rtl/dea_output.v",
    "rtl/dea_registers.v",
    "rtl/dea_row_buffer.v",
    "rtl/dea_row_memory.v",
    "rtl/dea_snap.v",
    "rtl/dea_window.v",
    "rtl/dea.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.77778,
      "target_ns": 1.77778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dea_tb",
    "files": [
      "model/dea_model_pkg.sv",
      "tb/dea_scene_pkg.sv",
      "tb/dea_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/model_cases.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=borders +seed=3",
      "+test=backpressure +seed=4",
      "+test=errors +seed=5",
      "+test=resets +seed=6",
      "+test=registers +seed=7",
      "+test=model",
      "+test=stalls +seed=8",
      "+test=candidates +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dea_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
