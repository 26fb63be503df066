{
  "top": "pmr",
  "files": [
    "rtl/pmr_clock_gate.sv",
    "rtl/pmr_reset_sync.sv",
    "rtl/pmr_sram_256x64.sv",
    "rtl/pmr_sram_256x32.sv",
    "rtl/pmr_input.sv",
    "rtl/pmr_operands.sv",
    "rtl/pmr_schedule.sv",
    "rtl/pmr_product.sv",
    "rtl/pmr_range_sum.sv",
    "rtl/pmr_sequencer.sv",
    "rtl/pmr_resample.sv",
    "rtl/pmr_control.sv",
    "rtl/pmr_front.sv",
    "rtl/pmr_bank_accumulate.sv",
    "rtl/pmr_azimuth.sv",
    "rtl/pmr_scale.sv",
    "rtl/pmr_output.sv",
    "rtl/pmr_back.sv",
    "rtl/pmr_status.sv",
    "rtl/pmr_regs.sv",
    "rtl/pmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_cfg",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    }
  ],
  "reset": {
    "port": "rst_cfg_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pmr_tb",
    "files": [
      "model/pmr_model_pkg.sv",
      "tb/pmr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=looks",
      "+test=spacing",
      "+test=short",
      "+test=table",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=abort",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pmr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pmr_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
