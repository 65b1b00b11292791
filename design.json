{
  "top": "wigton_pre",
  "files": [
    "rtl/pre_pkg.sv",
    "rtl/pre_arbiter.sv",
    "rtl/pre_arrival_queue.sv",
    "rtl/pre_clock_gate.sv",
    "rtl/pre_event_counter.sv",
    "rtl/pre_expander.sv",
    "rtl/pre_fifo.sv",
    "rtl/pre_gated_reg.sv",
    "rtl/pre_hub.sv",
    "rtl/pre_ingress.sv",
    "rtl/pre_node_bank.sv",
    "rtl/pre_quadrant.sv",
    "rtl/pre_reg_cfg.sv",
    "rtl/pre_reg_core.sv",
    "rtl/pre_reset_sync.sv",
    "rtl/pre_slot_sched.sv",
    "rtl/pre_sram_256x64.sv",
    "rtl/pre_sram_32x46.sv",
    "rtl/pre_sync.sv",
    "rtl/pre_walk_queue.sv",
    "rtl/pre_walker.sv",
    "rtl/wigton_pre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wigton_pre_tb",
    "files": [
      "model/pre_model.sv",
      "tb/pre_scoreboard.sv",
      "tb/wigton_pre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=errors",
      "+test=flow",
      "+test=regport",
      "+test=arbitration",
      "+test=resets +verilator+rand+reset+2",
      "+test=reset_transfer +verilator+rand+reset+2",
      "+test=backlog",
      "+test=drain",
      "+test=urgent"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pre_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replicas_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
