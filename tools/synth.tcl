# Pamir-CLU synthesis

set top $::env(DESIGN_TOP)
set file_list $::env(RTL_FILES)
set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out

set_thread_count $::env(THREADS)

# Read the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {1P_512x32 1P_256x64 1P_256x32 2P_512x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}

# Read the technology LEF to avoid the wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar pads, scan flops and special cells from mapping
# Input pads would otherwise serve as buffers. Scan flops are swapped in after the floorplan, so synthesis
# maps to the plain flops that the swap knows.
set_dont_use {sg13g2_IOPad* sg13g2_sdfrbp* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_dlygate* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*}

# Read the RTL from the file list
set sources {}
set includes {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line eq ""} continue
  if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
    lappend includes {*}[split [string trimright $dir +] +]
  } else {
    lappend sources $line
  }
}
close $handle
set include_options {}
foreach dir $includes {
  lappend include_options -include $dir
}
read_rtl -top $top {*}$include_options {*}$sources

# Keep the units apart in a counting run
# The layout netlist is flat. A run with UNIT_COUNT set keeps the units as modules, so that the cell count
# can be read by unit, and writes only that report.
if {[info exists ::env(UNIT_COUNT)]} {
  set_keep_hierarchy {clu_labeler clu_frame clu_filter clu_split clu_seed_lane clu_fe_port clu_async_fifo
    clu_out_fmt clu_daq_port clu_config clu_bist clu_bist_reader clu_status_sync}
}

# Keep registers as written
# Constant and equal registers would be joined otherwise, which the RTL check after layout cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Link and constrain
link_design $top
read_sdc $::env(SYNTH_SDC)

# Keep the pad ring and the instantiated clock gates
set_dont_touch [get_cells {u_pad_*}]
set_dont_touch [get_cells -hierarchical *.u_gate]

# Count by unit
if {[info exists ::env(UNIT_COUNT)]} {
  synthesize
  report_cell_usage > $out/cell_usage_by_unit.rpt
  exit
}

# Synthesize with stages for equivalence
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 -format end > $out/timing.rpt
write_netlist $out/$top.v
