{
  "top": "ete_part",
  "files": [
    "rtl/ete_clock_gate.sv",
    "rtl/ete_sram_2p512x32.sv",
    "rtl/ete_part_cfg.sv",
    "rtl/ete_hit_sorter.sv",
    "rtl/ete_window_loader.sv",
    "rtl/ete_radius_unit.sv",
    "rtl/ete_residual_lane.sv",
    "rtl/ete_score_sum.sv",
    "rtl/ete_search_ctrl.sv",
    "rtl/ete_result_order.sv",
    "rtl/ete_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ete_part_tb",
    "files": [
      "tb/ete_bench_pkg.sv",
      "tb/ete_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=p_normal",
      "+test=p_caps",
      "+test=p_drops",
      "+test=p_held_bound",
      "+test=p_config",
      "+test=p_backpressure",
      "+test=p_wrap",
      "+test=p_status",
      "+test=p_reset",
      "+test=p_mark",
      "+test=p_backlog",
      "+test=p_bound"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ete_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ete_part.tcl",
    "sdc": [
      "constraints/ete_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
