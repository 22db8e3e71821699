{
  "top": "pce_top",
  "files": [
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sram_256x128.sv",
    "rtl/pce_regfile_64x64.sv",
    "rtl/pce_bank_split.sv",
    "rtl/pce_bank_match.sv",
    "rtl/pce_bank.sv",
    "rtl/pce_sync.sv",
    "rtl/pce_reset_sync.sv",
    "rtl/pce_schedule.sv",
    "rtl/pce_intake.sv",
    "rtl/pce_lane.sv",
    "rtl/pce_crossbar_out.sv",
    "rtl/pce_crossbar_return.sv",
    "rtl/pce_tag_store.sv",
    "rtl/pce_formatter.sv",
    "rtl/pce_counters.sv",
    "rtl/pce_table_core.sv",
    "rtl/pce_table_ring.sv",
    "rtl/pce_ring_node.sv",
    "rtl/pce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "pce_top_tb",
    "files": [
      "tb/pce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=update",
      "+test=readback",
      "+test=depth",
      "+test=ring",
      "+test=core_reset +seed=1",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=1",
      "+test=ring_reset +seed=2",
      "+test=both_resets +seed=1",
      "+test=both_resets +seed=2",
      "+test=tables"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "pce_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/pce_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
