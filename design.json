{
  "top": "rcs",
  "files": [
    "rtl/rcs_sync.sv",
    "rtl/rcs_reset_sync.sv",
    "rtl/rcs_clock_gate.sv",
    "rtl/rcs_sram_128x64.sv",
    "rtl/rcs_cmp_group.sv",
    "rtl/rcs_cmp_xbar.sv",
    "rtl/rcs_child_bank.sv",
    "rtl/rcs_chain_xbar.sv",
    "rtl/rcs_parent_bank.sv",
    "rtl/rcs_release_arb.sv",
    "rtl/rcs_rep_intake.sv",
    "rtl/rcs_apb_regs.sv",
    "rtl/rcs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rcs_tb",
    "files": ["sim/fakeregfile_128x64.sv", "tb/rcs_model.sv", "tb/rcs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=hazard",
      "+test=hammer",
      "+test=backpressure",
      "+test=freelist",
      "+test=ready_stream",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=registers",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rcs_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/rcs_func.sdc"]},
  "goal": {"figure": "bench_completions_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
