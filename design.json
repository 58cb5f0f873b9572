{
  "top": "pamir_clu",
  "files": [
    "rtl/clu_pkg.sv",
    "rtl/clu_sync.sv",
    "rtl/clu_reset_sync.sv",
    "rtl/clu_clock_gate.sv",
    "rtl/clu_sram_1p.sv",
    "rtl/clu_sram_2p.sv",
    "rtl/clu_fifo_peer.sv",
    "rtl/clu_async_fifo.sv",
    "rtl/clu_fe_port.sv",
    "rtl/clu_small_fifo.sv",
    "rtl/clu_merge_table.sv",
    "rtl/clu_stats_sum.sv",
    "rtl/clu_stats_engine.sv",
    "rtl/clu_labeler.sv",
    "rtl/clu_frame.sv",
    "rtl/clu_filter.sv",
    "rtl/clu_seed_lane.sv",
    "rtl/clu_reciprocal.sv",
    "rtl/clu_centroid_div.sv",
    "rtl/clu_split.sv",
    "rtl/clu_out_fmt.sv",
    "rtl/clu_daq_port.sv",
    "rtl/clu_config.sv",
    "rtl/clu_status_sync.sv",
    "rtl/clu_bist.sv",
    "rtl/clu_bist_reader.sv",
    "rtl/pamir_clu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_fe",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pamir_clu_tb",
    "files": [
      "tb/pamir_clu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=frame",
      "+test=engine",
      "+test=daq",
      "+test=overflow",
      "+test=config",
      "+test=order",
      "+test=bist +sram_stuck=u_out_fifo +sram_stuck_run=5",
      "+test=reset",
      "+test=burst",
      "+test=engine +ready=hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pamir_clu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pamir_clu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_busy_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
