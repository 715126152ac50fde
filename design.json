{
  "top": "narew_acl",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_clock_gate.sv",
    "rtl/acl_counter.sv",
    "rtl/acl_init_seq.sv",
    "rtl/acl_issue.sv",
    "rtl/acl_match_stage.sv",
    "rtl/acl_meta_ring.sv",
    "rtl/acl_reg_bridge.sv",
    "rtl/acl_reg_core.sv",
    "rtl/acl_reset_sync.sv",
    "rtl/acl_secded_dec.sv",
    "rtl/acl_secded_enc.sv",
    "rtl/acl_sram_256x128.sv",
    "rtl/acl_sram_256x64.sv",
    "rtl/acl_sync.sv",
    "rtl/acl_verdict_queue.sv",
    "rtl/acl_xbar.sv",
    "rtl/narew_acl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "narew_acl_tb",
    "files": [
      "tb/acl_tb_pkg.sv",
      "tb/acl_tb_if.sv",
      "tb/acl_tb_scoreboard.sv",
      "tb/acl_tb_env.sv",
      "tb/narew_acl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=regtraffic",
      "+test=core_reset",
      "+test=reset_window",
      "+test=reg_reset",
      "+test=errors",
      "+test=bypass",
      "+test=mixed",
      "+test=regmap",
      "+test=powerup +ram_seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/narew_acl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/narew_acl_func.sdc",
      "constraints/narew_acl_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
