{
  "top": "sugarbird_axe",
  "files": [
    "rtl/axe_pkg.sv",
    "rtl/axe_action_pkg.sv",
    "rtl/axe_sync.sv",
    "rtl/axe_reset_sync.sv",
    "rtl/axe_clock_gate.sv",
    "rtl/axe_clock_mux.sv",
    "rtl/axe_counter.sv",
    "rtl/axe_bank.sv",
    "rtl/axe_sram_ib.sv",
    "rtl/axe_sram_ab.sv",
    "rtl/axe_sram_ctx.sv",
    "rtl/axe_fetch.sv",
    "rtl/axe_apply.sv",
    "rtl/axe_aset.sv",
    "rtl/axe_context.sv",
    "rtl/axe_goto.sv",
    "rtl/axe_exit.sv",
    "rtl/axe_config.sv",
    "rtl/axe_mbist.sv",
    "rtl/axe_test.sv",
    "rtl/sugarbird_axe.sv"
  ],
  "inc": [],
  "defines": {
    "AXE_SET_FIELD_SLOTS": 4
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ahb_hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "test_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sugarbird_axe_tb",
    "files": [
      "tb/sugarbird_axe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 18,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=directed",
      "+test=ahb_rewrite",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=test_reset",
      "+test=mbist",
      "+test=backpressure",
      "+test=vectors",
      "+test=mbist_fault +fault=u_fetch.u_apply_bank.u_macro:250:77:0 +signature=FF53265B"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/axe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
