{
  "top": "xtc_tile",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.5, "target_ns": 7.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/xtc_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/xtc_tile/config.mk", "sdc": ["constraints/xtc_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
