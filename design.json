{
  "top": "xtc_top",
  "files": [
    "rtl/xtc_clock_gate.v",
    "rtl/xtc_tile_reset.v",
    "rtl/xtc_tone_taps.v",
    "rtl/xtc_set_regs.v",
    "rtl/xtc_slot_select.v",
    "rtl/xtc_booth_pp.v",
    "rtl/xtc_csa.v",
    "rtl/xtc_csa_tree.v",
    "rtl/xtc_cmul_sum.v",
    "rtl/xtc_prefix_add.v",
    "rtl/xtc_saturate.v",
    "rtl/xtc_round_sat.v",
    "rtl/xtc_tile.v",
    "rtl/xtc_reset_sync.v",
    "rtl/xtc_reset_dist.v",
    "rtl/xtc_tone_input.v",
    "rtl/xtc_tone_clone.v",
    "rtl/xtc_gain_sram.v",
    "rtl/xtc_cap_sram.v",
    "rtl/xtc_gain_port.v",
    "rtl/xtc_set_loader.v",
    "rtl/xtc_capture.v",
    "rtl/xtc_crossing.v",
    "rtl/xtc_axi_slave.v",
    "rtl/xtc_core_access.v",
    "rtl/xtc_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "fabric_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xtc_tb",
    "files": [
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=swap",
      "+test=arith",
      "+test=review",
      "+test=access_reset",
      "+test=store_reset",
      "+test=reset_length",
      "+test=axi_map",
      "+test=capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "xtc_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xtc_top/config.mk",
    "sdc": [
      "constraints/xtc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
