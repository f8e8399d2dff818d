{
  "top": "fdxec",
  "files": [
    "build/eco/src/rtl/fdxec_pkg.sv",
    "build/eco/src/rtl/fdxec_sincos_pkg.sv",
    "build/eco/src/rtl/fdxec_access.sv",
    "build/eco/src/rtl/fdxec_accumulate.sv",
    "build/eco/src/rtl/fdxec_add.sv",
    "build/eco/src/rtl/fdxec_apb.sv",
    "build/eco/src/rtl/fdxec_clock_gate.sv",
    "build/eco/src/rtl/fdxec_cmul.sv",
    "build/eco/src/rtl/fdxec_echo.sv",
    "build/eco/src/rtl/fdxec_equalizer.sv",
    "build/eco/src/rtl/fdxec_field.sv",
    "build/eco/src/rtl/fdxec_gradient.sv",
    "build/eco/src/rtl/fdxec_product_sum.sv",
    "build/eco/src/rtl/fdxec_reset_sync.sv",
    "build/eco/src/rtl/fdxec_residual.sv",
    "build/eco/src/rtl/fdxec_rotator.sv",
    "build/eco/src/rtl/fdxec_round.sv",
    "build/eco/src/rtl/fdxec_shift_round.sv",
    "build/eco/src/rtl/fdxec_sincos.sv",
    "build/eco/src/rtl/fdxec_sram.sv",
    "build/eco/src/rtl/fdxec_staging.sv",
    "build/eco/src/rtl/fdxec_stall.sv",
    "build/eco/src/rtl/fdxec_sync.sv",
    "build/eco/src/rtl/fdxec_thru.sv",
    "build/eco/src/rtl/fdxec_update.sv",
    "build/eco/src/rtl/fdxec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdxec_tb",
    "files": [
      "tb/fakeram7_2048x39_model.sv",
      "tb/fdxec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=eq_backpressure",
      "+test=stall_read",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=sideband",
      "+test=slips",
      "+test=pe_hold",
      "+test=saturation",
      "+test=memory",
      "+test=random",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fdxec_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fdxec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
