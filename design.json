{
  "top": "rob_rx",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_rx.sv",
    "rtl/elastic_buffer.sv",
    "rtl/link_deskew.sv",
    "rtl/crc32_step.sv",
    "rtl/link_framer.sv",
    "rtl/link_counters.sv",
    "rtl/release_scanner.sv",
    "rtl/reorder_store.sv",
    "rtl/output_stage.sv",
    "rtl/cfg_regs.sv",
    "rtl/rob_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882352,
      "target_ns": 1.882352
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.204465,
      "target_ns": 1.204465
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.204465,
      "target_ns": 1.204465
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.204465,
      "target_ns": 1.204465
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.204465,
      "target_ns": 1.204465
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rob_rx_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/rob_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registers",
      "+test=handoff",
      "+test=tolerance",
      "+test=overflow",
      "+test=errors",
      "+test=cases",
      "+test=window",
      "+test=backpressure",
      "+test=resets",
      "+test=store"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rob_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "release_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
