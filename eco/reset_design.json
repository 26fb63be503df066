{
  "top": "pmr",
  "files": [
    "build/src/rtl/pmr_clock_gate.sv",
    "build/src/rtl/pmr_reset_sync.sv",
    "build/src/rtl/pmr_sram_256x64.sv",
    "build/src/rtl/pmr_sram_256x32.sv",
    "build/src/rtl/pmr_input.sv",
    "build/src/rtl/pmr_operands.sv",
    "build/src/rtl/pmr_schedule.sv",
    "build/src/rtl/pmr_product.sv",
    "build/src/rtl/pmr_range_sum.sv",
    "build/src/rtl/pmr_sequencer.sv",
    "build/src/rtl/pmr_resample.sv",
    "build/src/rtl/pmr_control.sv",
    "build/src/rtl/pmr_front.sv",
    "build/src/rtl/pmr_bank_accumulate.sv",
    "build/src/rtl/pmr_azimuth.sv",
    "build/src/rtl/pmr_scale.sv",
    "build/src/rtl/pmr_output.sv",
    "build/src/rtl/pmr_back.sv",
    "build/src/rtl/pmr_status.sv",
    "build/src/rtl/pmr_regs.sv",
    "build/src/rtl/pmr.sv"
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
      "build/src/model/pmr_model_pkg.sv",
      "build/src/tb/pmr_tb.sv"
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
      "+test=reset_core,reset_port",
      "+test=reset_cfg",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2",
      "+test=abort",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/src/model/pmr_model_pkg.sv",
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
