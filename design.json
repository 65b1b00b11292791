{
  "top": "wigton_pre",
  "files": [
    "rtl/pre_pkg.sv",
    "rtl/pre_sync.sv",
    "rtl/pre_reset_sync.sv",
    "rtl/pre_clock_gate.sv",
    "rtl/pre_sram_256x64.sv",
    "rtl/pre_sram_32x46.sv",
    "rtl/wigton_pre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "wigton_pre_tb",
    "files": ["model/pre_model.sv", "tb/wigton_pre_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/pre_model.sv",
  "macros": ["fakeram_256x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_replicas_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
