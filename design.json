{
  "top": "xfmr_engine",
  "files": [
    "rtl/xfmr_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core",   "period_ns": 7.042,  "target_ns": 7.042},
    {"port": "clk_fabric", "period_ns": 14.084, "target_ns": 14.084}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "xfmr_engine_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=smoke"]
  },
  "spec": "doc/interface.rst",
  "model": "model/xfmr_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/xfmr_engine_func.sdc"]},
  "goal": {"figure": "bench_step_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
