{
  "top": "gse",
  "files": [
    "rtl/gse_pkg.sv",
    "rtl/gse_sync.sv",
    "rtl/gse_reset_sync.sv",
    "rtl/gse_clock_gate.sv",
    "rtl/gse_ahb_regs.sv",
    "rtl/gse_config_sync.sv",
    "rtl/gse_control.sv",
    "rtl/gse_particle_in.sv",
    "rtl/gse_exp_table.sv",
    "rtl/gse_sequencer.sv",
    "rtl/gse_lane.sv",
    "rtl/gse_sram.sv",
    "rtl/gse_bank.sv",
    "rtl/gse_slice.sv",
    "rtl/gse_reduce.sv",
    "rtl/gse_result_fifo.sv",
    "rtl/gse_grid_port.sv",
    "rtl/gse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gse_tb",
    "files": [
      "tb/fakeregfile_128x64.sv",
      "model/gse_model.sv",
      "tb/gse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forwarding",
      "+test=backpressure",
      "+test=transfers",
      "+test=commits",
      "+test=load_unload",
      "+test=core_reset",
      "+test=paused_reset",
      "+test=reset_edge",
      "+test=registers",
      "+test=edges",
      "+test=review"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gse_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gse_func.sdc"
    ]
  },
  "goal": {
    "figure": "interp_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
