{
  "top": "pce_bank",
  "files": [
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sram_256x128.sv",
    "rtl/pce_regfile_64x64.sv",
    "rtl/pce_bank_split.sv",
    "rtl/pce_bank_match.sv",
    "rtl/pce_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "pce_top_tb",
    "files": [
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
      "rtl/pce_top.sv",
      "tb/pce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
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
      "+test=both_resets +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/pce_bank.func.sdc"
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
