{
  "top": "pdec",
  "files": [
    "rtl/pdec_pkg.sv",
    "rtl/pdec_clock_gate.sv",
    "rtl/pdec_ctl.sv",
    "rtl/pdec_engine.sv",
    "rtl/pdec_engine_fg.sv",
    "rtl/pdec_engine_list.sv",
    "rtl/pdec_engine_pages.sv",
    "rtl/pdec_fsb.sv",
    "rtl/pdec_intake.sv",
    "rtl/pdec_palloc.sv",
    "rtl/pdec_result.sv",
    "rtl/pdec_sched.sv",
    "rtl/pdec_sort_arb.sv",
    "rtl/pdec_sorter.sv",
    "rtl/pdec_sram_256x64.sv",
    "rtl/pdec_sram_64x256.sv",
    "rtl/pdec_sync.sv",
    "rtl/pdec_xbar.sv",
    "rtl/pdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pdec_tb",
    "files": [
      "tb/pdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/fixtures"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=ratematch",
      "+test=ties",
      "+test=size",
      "+test=errors",
      "+test=reload",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=backpressure",
      "+test=alloc",
      "+test=sorter"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pdec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
