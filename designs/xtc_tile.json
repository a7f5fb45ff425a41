{
  "top": "xtc_tile",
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
    "rtl/xtc_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xtc_tb",
    "files": [
      "rtl/xtc_top.v",
      "rtl/xtc_tone_input.v",
      "rtl/xtc_tone_clone.v",
      "rtl/xtc_set_loader.v",
      "rtl/xtc_gain_port.v",
      "rtl/xtc_gain_sram.v",
      "rtl/xtc_capture.v",
      "rtl/xtc_cap_sram.v",
      "rtl/xtc_axi_slave.v",
      "rtl/xtc_crossing.v",
      "rtl/xtc_core_access.v",
      "rtl/xtc_reset_sync.v",
      "rtl/xtc_reset_dist.v",
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/xtc_tile/config.mk",
    "sdc": [
      "constraints/xtc_tile_func.sdc"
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
