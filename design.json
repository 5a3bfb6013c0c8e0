{
  "top": "xfmr_engine",
  "files": [
    "rtl/xfmr_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/prefix_adder.sv",
    "rtl/compressor_4to2.sv",
    "rtl/booth_mult.sv",
    "rtl/booth_mult_add.sv",
    "rtl/divider.sv",
    "rtl/rebuild_unit.sv",
    "rtl/axi_regs_core.sv",
    "rtl/axi_regs.sv",
    "rtl/core_regs.sv",
    "rtl/input_stage.sv",
    "rtl/mac_lane.sv",
    "rtl/flux_integrator.sv",
    "rtl/output_stage.sv",
    "rtl/step_sequencer.sv",
    "rtl/xfmr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.042,
      "target_ns": 7.042
    },
    {
      "port": "clk_fabric",
      "period_ns": 14.084,
      "target_ns": 14.084
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xfmr_engine_tb",
    "files": [
      "tb/xfmr_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=smoke",
      "+test=limits",
      "+test=deferral",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=svgaps +seed=3",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=window",
      "+test=ctrl_sampling",
      "+test=ctrl_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xfmr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xfmr_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}