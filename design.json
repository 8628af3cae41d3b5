{
  "top": "csch",
  "files": [
    "rtl/csch_pkg.sv",
    "rtl/csch_sync.sv",
    "rtl/csch_reset_sync.sv",
    "rtl/csch_clock_gate.sv",
    "rtl/csch_sram_256x128.sv",
    "rtl/csch_regfile_64x64.sv",
    "rtl/csch_regfile_128x64.sv",
    "rtl/csch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.205, "target_ns": 1.205},
    {"port": "clk_csr", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_csr_n", "active": "low", "sync": false}],
  "bench": {
    "top": "csch_tb",
    "files": ["tb/csch_model.sv", "tb/csch_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/csch_model.sv",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_grants_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
