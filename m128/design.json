{
  "top": "rob_rx",
  "files": [
    "build/m128/src/rtl/reset_sync.sv",
    "build/m128/src/rtl/sync_cell.sv",
    "build/m128/src/rtl/clock_gate.sv",
    "build/m128/src/rtl/sram_256x256.sv",
    "build/m128/src/rtl/sram_256x64.sv",
    "build/m128/src/rtl/lane_rx.sv",
    "build/m128/src/rtl/elastic_buffer.sv",
    "build/m128/src/rtl/link_deskew.sv",
    "build/m128/src/rtl/crc32_step.sv",
    "build/m128/src/rtl/link_framer.sv",
    "build/m128/src/rtl/link_counters.sv",
    "build/m128/src/rtl/release_scanner.sv",
    "build/m128/src/rtl/reorder_store.sv",
    "build/m128/src/rtl/output_stage.sv",
    "build/m128/src/rtl/cfg_regs.sv",
    "build/m128/src/rtl/rob_rx.sv"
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
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "build/m128/src/tb/rob_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers +then=latency",
      "+test=handoff",
      "+test=tolerance",
      "+test=overflow",
      "+test=errors",
      "+test=cases",
      "+test=window",
      "+test=backpressure",
      "+test=resets",
      "+test=store",
      "+test=restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rob_model.py",
  "macros": [
    "fakeram_256x128",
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
