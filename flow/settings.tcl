# Pamir-CLU layout settings

set design_top pamir_clu
set thread_count 8
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}

# Floorplan
# The core is a whole number of sites and rows of about core_size, centred in the die on the site grid. Each
# side of the die holds, from the edge in, 70 um for the seal ring, the 70 um bond pads, the 180 um pads and
# 80 um for the core ring and its pad connections. The core side is derived in doc/spec.rst (Floorplan).
set core_size 2220.0
set die_size [expr {$core_size + 800.0}]
set site_width 0.48
set row_height 3.78
set core_sites [expr {round($core_size / $site_width)}]
set core_rows [expr {round($core_size / $row_height)}]
set core_x0 [expr {round(($die_size - $core_sites * $site_width) / 2.0 / $site_width) * $site_width}]
set core_y0 [expr {round(($die_size - $core_rows * $row_height) / 2.0 / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set pad_ring_offset 140.0
set core_site CoreSite

# Pad ring
# Pads go in list order, left to right on north and south and bottom to top on east and west.
proc bus_pads {port msb lsb} {
  set names {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend names u_pad_${port}_$bit
  }
  return $names
}
set pads_north [concat [bus_pads fe_data 7 0] {u_pad_vdd_n u_pad_vss_n u_pad_iovdd_n u_pad_iovss_n} \
  [bus_pads fe_data 15 8]]
set pads_west [concat {u_pad_rst_n u_pad_busy u_pad_trigger u_pad_clk_fe} \
  {u_pad_vdd_w u_pad_vss_w u_pad_iovdd_w u_pad_iovss_w} {u_pad_fe_eoe u_pad_fe_valid} \
  [bus_pads fe_data 23 16]]
set pads_south [concat [bus_pads daq_data 7 0] {u_pad_vdd_s u_pad_vss_s u_pad_iovdd_s u_pad_iovss_s} \
  [bus_pads daq_data 15 8]]
set pads_east [concat {u_pad_daq_ready u_pad_daq_last u_pad_daq_valid} {u_pad_vdd_e0 u_pad_vss_e0} \
  [bus_pads status 5 0] {u_pad_clk_core} {u_pad_iovdd_e u_pad_iovss_e} {u_pad_test_mode u_pad_scan_en} \
  [bus_pads scan_in 3 0] {u_pad_vdd_e1 u_pad_vss_e1} [bus_pads scan_out 3 0]]
set pad_corner_master sg13g2_Corner
set bond_pad_master bondpad_70x70
set bond_pad_offset {5.0 -70.0}
set pad_filler_masters {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}

# Macros
# Each band macro is given by its name and master patterns, the core edges that it is flush with and its
# orientation. The frame banks sit in two centred rows of four with a 300 um channel between their pin edges.
set macro_bands {
  {*u_hit_fifo*  RM_IHPSG13_2P_512x32*  left   top     R0}
  {*u_stats*     RM_IHPSG13_1P_256x64*  right  top     R0}
  {*u_maxima*    RM_IHPSG13_1P_256x32*  left   bottom  MX}
  {*u_out_fifo*  RM_IHPSG13_2P_512x32*  right  bottom  MX}
}
set bank_pattern *u_frame_bank*
set bank_master RM_IHPSG13_1P_512x32*
set bank_gap 10.0
set bank_channel 300.0
set bank_side_channel_min 60.0
set macro_halo 5.0
set macro_pin_clearance 40.0

# Scan flops
set scan_map {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_keep_patterns {u_reset_sync_core.* u_reset_sync_fe.*}

# Reset trees
# Each synchronized reset drives its registers through a tree of its own, built before repair with at most eight
# loads a buffer, cut region by region, so that every register sees the same number of buffers. Each buffer is
# sized by the span of its loads and kept from repair, which otherwise sized the leaves down to sg13g2_buf_1 and
# left 1.6 ns edges at the reset pins.
set reset_tree_roots {core u_reset_sync_core.rst_sync_n* fe u_reset_sync_fe.rst_sync_n*}
set reset_tree_fanout 8
set reset_tree_buffers {150 sg13g2_buf_4 600 sg13g2_buf_8 100000 sg13g2_buf_16}
set reset_tree_root_buffer sg13g2_buf_16

# Release delay
# A delay cell between each synchronizer's output and the root buffer of its tree holds every release back, for
# removal at registers clocked later than the synchronizer. It stays off the synchronizer's clock pin, where its
# 0.6 ns at the slow corner would count as clock insertion, because the clk_fe tree already ends within 0.2 ns
# of the 3.5 ns limit at the clk_fe pad.
set reset_release_delay sg13g2_dlygate4sd3_1

# Scan chains
# Each clock's flops are taken region by region, in squares of scan_region_size walked in turns. Inside a
# region the branches behind clock gates come first, latest predicted insertion first, and the free flops
# last, so that scan links run from later to earlier clocks. Each run of flops is ordered in strips of 40 um,
# about two flop pitches at this density, each walked in the other direction from the one below. The chains
# are cut from that order, each chain taking a share of every clock. A lockup latch goes where a chain passes
# between the clocks, and where it enters a branch scan_lockup_step predicted levels or more later than the
# one it leaves.
set scan_chain_count 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_test_port test_mode
set scan_clock_order {clk_fe clk_core}
set scan_strip_height 40.0
set scan_region_size 300.0
set scan_first_stage_patterns {*_sync.stage1*}
set scan_lockup_master sg13g2_dllrq_1
set scan_lockup_step 1
set scan_tie_high_master sg13g2_tiehi
set scan_clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# Power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 20.0
set rail_width 0.44
set strap_pitch 75.6
set strap_offset 13.6
set tm1_strap_width 3.0
set tm2_strap_width 5.0
set strap_join_space 5.0
set pad_join_width 20.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Routing
set signal_layers Metal1-Metal5
set min_signal_layer Metal2
set max_signal_layer Metal5

# Placement
# The routed design must fill the core to 52%, within half a point.
set place_density 0.60
set place_padding 1
set core_utilization 0.52
set core_utilization_tolerance 0.005

# Spare cells
# Groups are placed after global placement, one near the centre of each tile of a region. Tiles are cut from
# the regions round the macros, about the given size on each side, and clipped at the macro halos. A tile that
# keeps less than half of its area beside the halos is left to its neighbours. Every input of a group is tied
# to the group's own tie-low cell, so that no spare switches and its flops sit in reset.
set spare_prefix spare_
set spare_cells {
  {sdfrbpq sg13g2_sdfrbpq_1 2}
  {nand2   sg13g2_nand2_1   2}
  {nor2    sg13g2_nor2_1    2}
  {inv     sg13g2_inv_2     2}
  {mux2    sg13g2_mux2_1    1}
  {and2    sg13g2_and2_1    1}
  {or2     sg13g2_or2_1     1}
  {xor2    sg13g2_xor2_1    1}
  {a21oi   sg13g2_a21oi_1   1}
  {o21ai   sg13g2_o21ai_1   1}
  {buf     sg13g2_buf_2     1}
}
set spare_tie_master sg13g2_tielo
set spare_tile_sizes {north 300 channel 200 south 200 west 300 east 300}
set spare_tile_min_free 0.5
set spare_sample_step 5.0

# Spare distance bound
# The worst routed distance from a standard cell to its nearest group, on the report's 5 um grid, is held to
# spare_distance_max. It is derived in flow/README.rst (Spare cells).
set spare_grid_step 5.0
set spare_distance_max 360.0

# Back-end corners
# Repairs and reports run at the slow and the fast corner together. Wire capacitance follows sign-off's spread
# of the extraction rules, 12% over nominal at the slow corner and 12% under at the fast one.
set corner_names {slow fast}
set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
set pad_corner {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C}
set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set wire_cap_scale {slow 1.12 fast 0.88}
set flow_mode func

# Clock tree
# IHP's Liberty limits every net to a fanout of 8, clock nets too, so no leaf cluster is larger. Clock nets are
# routed on Metal4 and Metal5, whose lower resistance takes about 0.6 ns off the clk_fe tree from its west pad.
# The SRAM clock pins get a lead of 0.3 ns, so that each SRAM is clocked ahead of the registers around it.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set clock_layers Metal4-Metal5
set cts_max_slew 0.2
set cts_max_skew 0.15
set sram_clock_lead -0.3
set clock_buffer sg13g2_buf_4
set small_clock_sinks 10

# Post-tree repair
# Setup is repaired to 0.6 ns on the placed wires and again on the global routes, a little over the 0.562 ns
# that sign-off holds as its goal, because the routes' wires are longer than placement's estimate and a route
# repair to 0.05 ns left the worst path at +0.211 ns after detailed routing. Hold keeps 0.1 ns in hand, which
# the paths into the SRAMs need to pass at sign-off.
set setup_margin 0.6
set hold_margin 0.1
set route_setup_margin 0.6

# Global route
# Metal2 carries most pin access, so it keeps the most room for detailed routing. Metal4 keeps almost all of
# its tracks, because the 10 um gaps between banks are full of climbing nets and clock trunks on it.
set layer_adjustments {Metal2 0.35 Metal3 0.2 Metal4 0.05 Metal5 0.1}
set diode_cell sg13g2_antennanp
set antenna_margin 30

# Detailed route and fill
set drt_end_iteration 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
# The routed stages extract with the kit's rules, as sign-off does, and scale the capacitance per corner.
set extraction_rules ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set pad_pin_masters {^(sg13g2_IOPad|bondpad_)}

# ECO
# The last repair works on extracted wires. Setup counts as missed below the 0.562 ns goal and is repaired to
# 0.6 ns. Sign-off read hold on the scan inputs up to 0.05 ns lower than the flow, and the release must keep
# the 0.093 ns of hold that 1.1 signed off, so hold counts as missed below 0.08 ns.
set eco_setup_goal 0.562
set eco_setup_margin 0.6
set eco_hold_margin 0.08
