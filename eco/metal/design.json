{
  "top": "rob_rx",
  "files": [
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/sync_cell.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/sram_256x256.sv",
    "build/metal/src/rtl/sram_256x64.sv",
    "build/metal/src/rtl/lane_rx.sv",
    "build/metal/src/rtl/elastic_buffer.sv",
    "build/metal/src/rtl/link_deskew.sv",
    "build/metal/src/rtl/crc32_step.sv",
    "build/metal/src/rtl/link_framer.sv",
    "build/metal/src/rtl/link_counters.sv",
    "build/metal/src/rtl/release_scanner.sv",
    "build/metal/src/rtl/reorder_store.sv",
    "build/metal/src/rtl/output_stage.sv",
    "build/metal/src/rtl/cfg_regs.sv",
    "build/metal/src/rtl/rob_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.862069,
      "target_ns": 0.862069
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.724138,
      "target_ns": 1.724138
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.103227,
      "target_ns": 1.103227
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.103227,
      "target_ns": 1.103227
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.103227,
      "target_ns": 1.103227
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.103227,
      "target_ns": 1.103227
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
      "build/metal/src/tb/rob_rx_tb.sv"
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
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_58g.sdc"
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
