rtl/clu_pkg.sv
rtl/clu_sync.sv
rtl/clu_reset_sync.sv
rtl/clu_clock_gate.sv
rtl/clu_sram_1p.sv
rtl/clu_sram_2p.sv
rtl/clu_fifo_peer.sv
rtl/clu_async_fifo.sv
rtl/clu_fe_port.sv
rtl/clu_small_fifo.sv
rtl/clu_merge_table.sv
rtl/clu_stats_sum.sv
rtl/clu_stats_engine.sv
rtl/clu_labeler.sv
rtl/clu_frame.sv
rtl/clu_filter.sv
rtl/clu_seed_lane.sv
rtl/clu_reciprocal.sv
rtl/clu_centroid_div.sv
rtl/clu_split.sv
rtl/clu_out_fmt.sv
rtl/clu_daq_port.sv
rtl/clu_config.sv
rtl/clu_status_sync.sv
rtl/clu_bist.sv
rtl/clu_bist_reader.sv
rtl/pamir_clu.sv
