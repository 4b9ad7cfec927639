{
  "top": "cumin_mrx",
  "files": [
    "build/eco/tree/rtl/mrx_sram_512x64.v",
    "build/eco/tree/rtl/mrx_symbuf.v",
    "build/eco/tree/rtl/mrx_canceller.v",
    "build/eco/tree/rtl/mrx_egress.v",
    "build/eco/tree/rtl/mrx_mbist.v",
    "build/eco/tree/rtl/mrx_ingress.v",
    "build/eco/tree/rtl/mrx_chest.v",
    "build/eco/tree/rtl/mrx_float_add.v",
    "build/eco/tree/rtl/mrx_float_mul.v",
    "build/eco/tree/rtl/mrx_float_divsqrt.v",
    "build/eco/tree/rtl/mrx_solver.v",
    "build/eco/tree/rtl/mrx_precoder.v",
    "build/eco/tree/rtl/mrx_combiner.v",
    "build/eco/tree/rtl/mrx_regs.v",
    "build/eco/tree/rtl/mrx_feedthrough.v",
    "build/eco/tree/rtl/mrx_reset_sync.v",
    "build/eco/tree/rtl/mrx_clock_gate.v",
    "build/eco/tree/rtl/cumin_mrx.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_cfg",
      "period_ns": 17.36,
      "target_ns": 17.36
    },
    {
      "port": "clk_bus",
      "period_ns": 10.416,
      "target_ns": 10.416
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cumin_mrx_tb",
    "files": [
      "tb/cumin_mrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=re_burst",
      "+test=re_skip",
      "+test=tti_change",
      "+test=amplitude",
      "+test=commit",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=backpressure",
      "+test=overrun",
      "+test=axi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tree/model/mrx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cumin_mrx_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
