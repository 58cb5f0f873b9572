{
  "top": "pamir_clu",
  "files": [
    "build/eco/src/rtl/clu_pkg.sv",
    "build/eco/src/rtl/clu_sync.sv",
    "build/eco/src/rtl/clu_reset_sync.sv",
    "build/eco/src/rtl/clu_clock_gate.sv",
    "build/eco/src/rtl/clu_sram_1p.sv",
    "build/eco/src/rtl/clu_sram_2p.sv",
    "build/eco/src/rtl/clu_fifo_peer.sv",
    "build/eco/src/rtl/clu_async_fifo.sv",
    "build/eco/src/rtl/clu_fe_port.sv",
    "build/eco/src/rtl/clu_small_fifo.sv",
    "build/eco/src/rtl/clu_merge_table.sv",
    "build/eco/src/rtl/clu_stats_sum.sv",
    "build/eco/src/rtl/clu_stats_engine.sv",
    "build/eco/src/rtl/clu_labeler.sv",
    "build/eco/src/rtl/clu_frame.sv",
    "build/eco/src/rtl/clu_filter.sv",
    "build/eco/src/rtl/clu_seed_lane.sv",
    "build/eco/src/rtl/clu_reciprocal.sv",
    "build/eco/src/rtl/clu_centroid_div.sv",
    "build/eco/src/rtl/clu_split.sv",
    "build/eco/src/rtl/clu_out_fmt.sv",
    "build/eco/src/rtl/clu_daq_port.sv",
    "build/eco/src/rtl/clu_config.sv",
    "build/eco/src/rtl/clu_status_sync.sv",
    "build/eco/src/rtl/clu_bist.sv",
    "build/eco/src/rtl/clu_bist_reader.sv",
    "build/eco/src/rtl/pamir_clu.sv"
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
      "tests/cases",
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=frame",
      "+test=engine",
      "+test=daq",
      "+test=overflow",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=order",
      "+test=bist +sram_stuck=u_out_fifo +sram_stuck_run=5",
      "+test=reset",
      "+test=burst",
      "+test=engine +ready=hold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/pamir_clu_model.py",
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
