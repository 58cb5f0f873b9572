# Pamir-CLU layout settings

set design_top pamir_clu
set thread_count 8
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}

# Floorplan
# The core is a whole number of sites and rows of about 1840 um, centred in the die on the site grid.
set die_size 2500.0
set core_size 1840.0
set site_width 0.48
set row_height 3.78
set core_sites [expr {round($core_size / $site_width)}]
set core_rows [expr {round($core_size / $row_height)}]
set core_x0 [expr {round(($die_size - $core_sites * $site_width) / 2.0 / $site_width) * $site_width}]
set core_y0 [expr {round(($die_size - $core_rows * $row_height) / 2.0 / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set pad_ring_offset 0.0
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

# Power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 20.0
set rail_width 0.44
set strap_pitch 75.6
set strap_offset 13.6
set tm1_strap_width 3.0
set tm2_strap_width 5.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Routing
set signal_layers Metal1-Metal5
set min_signal_layer Metal2
set max_signal_layer Metal5

# Placement
# The core is sized for 52% at RTL freeze. Until then a placed design may reach 80%, the most that these
# first runs take to routing.
set place_density 0.60
set place_padding 1
set core_utilization_max 0.80
