{
  "top": "xtc_top",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk",   "period_ns": 7.5,  "target_ns": 7.5},
    {"port": "fabric_clk", "period_ns": 15.0, "target_ns": 15.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/xtc_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "xtc_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/xtc_top/config.mk", "sdc": ["constraints/xtc_top_func.sdc"]},
  "goal": {"figure": "bench_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
