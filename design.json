{
  "top": "csch",
  "files": [
    "rtl/csch_pkg.sv",
    "rtl/csch.sv",
    "rtl/csch_bank.sv",
    "rtl/csch_bank_arbiter.sv",
    "rtl/csch_bank_modify.sv",
    "rtl/csch_bitmap_queue.sv",
    "rtl/csch_clock_gate.sv",
    "rtl/csch_csr.sv",
    "rtl/csch_csr_field.sv",
    "rtl/csch_csr_front.sv",
    "rtl/csch_grant_port.sv",
    "rtl/csch_intake.sv",
    "rtl/csch_overcommit.sv",
    "rtl/csch_pacer.sv",
    "rtl/csch_priority_encoder.sv",
    "rtl/csch_regfile_128x64.sv",
    "rtl/csch_regfile_64x64.sv",
    "rtl/csch_reset_sync.sv",
    "rtl/csch_round_robin.sv",
    "rtl/csch_sched.sv",
    "rtl/csch_sram_256x128.sv",
    "rtl/csch_sync.sv",
    "rtl/csch_token_bucket.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.205,
      "target_ns": 1.205
    },
    {
      "port": "clk_csr",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csch_tb",
    "files": [
      "tb/csch_model.sv",
      "tb/csch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lone",
      "+test=hotspot",
      "+test=incast",
      "+test=caplimit",
      "+test=remap",
      "+test=core_reset",
      "+test=returns",
      "+test=csr_reset",
      "+test=pacing",
      "+test=backpressure",
      "+test=overcommit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/csch_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grants_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
