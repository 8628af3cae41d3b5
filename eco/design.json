{
  "top": "csch",
  "files": [
    "build/csch_eco/src/rtl/csch_pkg.sv",
    "build/csch_eco/src/rtl/csch.sv",
    "build/csch_eco/src/rtl/csch_bank.sv",
    "build/csch_eco/src/rtl/csch_bank_arbiter.sv",
    "build/csch_eco/src/rtl/csch_bank_modify.sv",
    "build/csch_eco/src/rtl/csch_bitmap_queue.sv",
    "build/csch_eco/src/rtl/csch_clock_gate.sv",
    "build/csch_eco/src/rtl/csch_csr.sv",
    "build/csch_eco/src/rtl/csch_csr_field.sv",
    "build/csch_eco/src/rtl/csch_csr_front.sv",
    "build/csch_eco/src/rtl/csch_grant_port.sv",
    "build/csch_eco/src/rtl/csch_intake.sv",
    "build/csch_eco/src/rtl/csch_overcommit.sv",
    "build/csch_eco/src/rtl/csch_pacer.sv",
    "build/csch_eco/src/rtl/csch_priority_encoder.sv",
    "build/csch_eco/src/rtl/csch_regfile_128x64.sv",
    "build/csch_eco/src/rtl/csch_regfile_64x64.sv",
    "build/csch_eco/src/rtl/csch_reset_sync.sv",
    "build/csch_eco/src/rtl/csch_round_robin.sv",
    "build/csch_eco/src/rtl/csch_sched.sv",
    "build/csch_eco/src/rtl/csch_sram_256x128.sv",
    "build/csch_eco/src/rtl/csch_sync.sv",
    "build/csch_eco/src/rtl/csch_token_bucket.sv"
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
      "build/csch_eco/src/tb/csch_model.sv",
      "build/csch_eco/src/tb/csch_bank_check.sv",
      "build/csch_eco/src/tb/csch_tb.sv"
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
  "model": "build/csch_eco/src/tb/csch_model.sv",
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
