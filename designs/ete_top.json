{
  "top": "ete_top",
  "files": [
    "rtl/ete_sync.sv",
    "rtl/ete_reset_sync.sv",
    "rtl/ete_sram_1p512x16.sv",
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
    "rtl/ete_part.sv",
    "rtl/ete_link_rx.sv",
    "rtl/ete_cfg_decode.sv",
    "rtl/ete_straw_table.sv",
    "rtl/ete_arrival_mark.sv",
    "rtl/ete_dealer.sv",
    "rtl/ete_merge.sv",
    "rtl/ete_uplink_fifo.sv",
    "rtl/ete_record_tx.sv",
    "rtl/ete_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "up_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "up_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ete_top_tb",
    "files": [
      "tb/ete_bench_pkg.sv",
      "tb/ete_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=normal",
      "+test=core_reset,clock_stop,packet_reset",
      "+test=up_reset",
      "+test=table_load,bank_turns",
      "+test=overflow,link_rate",
      "+test=wrap",
      "+test=nominal",
      "+test=workload",
      "+test=silent_link,link_timeout,time_slots,silent_return,return_burst",
      "+test=cluster,rejoin_lag",
      "+test=old_result,long_stall,stall_status,quiet_stall",
      "+test=config,pacing,status_pair,status_backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ete_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "ete_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ete_top.tcl",
    "sdc": [
      "constraints/ete_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_windows_per_ms",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
