{
  "top": "rcs",
  "files": [
    "build/grade/1ghz/src/rtl/rcs_sync.sv",
    "build/grade/1ghz/src/rtl/rcs_reset_sync.sv",
    "build/grade/1ghz/src/rtl/rcs_clock_gate.sv",
    "build/grade/1ghz/src/rtl/rcs_sram_128x64.sv",
    "build/grade/1ghz/src/rtl/rcs_cmp_group.sv",
    "build/grade/1ghz/src/rtl/rcs_cmp_xbar.sv",
    "build/grade/1ghz/src/rtl/rcs_child_bank.sv",
    "build/grade/1ghz/src/rtl/rcs_chain_xbar.sv",
    "build/grade/1ghz/src/rtl/rcs_parent_bank.sv",
    "build/grade/1ghz/src/rtl/rcs_release_arb.sv",
    "build/grade/1ghz/src/rtl/rcs_rep_intake.sv",
    "build/grade/1ghz/src/rtl/rcs_apb_regs.sv",
    "build/grade/1ghz/src/rtl/rcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rcs_tb",
    "files": [
      "sim/fakeregfile_128x64.sv",
      "build/eco/err_first/src/tb/rcs_model.sv",
      "build/eco/err_first/src/tb/rcs_tb.sv"
    ],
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
  "model": "build/eco/err_first/src/tb/rcs_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/1ghz_at_900mhz/settings.mk",
    "sdc": [
      "grade/1ghz_at_900mhz/rcs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_completions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
