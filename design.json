{
  "top": "fdxec",
  "files": [
    "rtl/fdxec_pkg.sv",
    "rtl/fdxec_sincos_pkg.sv",
    "rtl/fdxec_access.sv",
    "rtl/fdxec_accumulate.sv",
    "rtl/fdxec_add.sv",
    "rtl/fdxec_apb.sv",
    "rtl/fdxec_clock_gate.sv",
    "rtl/fdxec_cmul.sv",
    "rtl/fdxec_echo.sv",
    "rtl/fdxec_equalizer.sv",
    "rtl/fdxec_field.sv",
    "rtl/fdxec_gradient.sv",
    "rtl/fdxec_product_sum.sv",
    "rtl/fdxec_reset_sync.sv",
    "rtl/fdxec_residual.sv",
    "rtl/fdxec_rotator.sv",
    "rtl/fdxec_round.sv",
    "rtl/fdxec_shift_round.sv",
    "rtl/fdxec_sincos.sv",
    "rtl/fdxec_sram.sv",
    "rtl/fdxec_staging.sv",
    "rtl/fdxec_stall.sv",
    "rtl/fdxec_sync.sv",
    "rtl/fdxec_thru.sv",
    "rtl/fdxec_update.sv",
    "rtl/fdxec.sv"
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
