# Power of one mode from its activity

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set macro_names {1P_512x32 1P_256x64 1P_256x32 2P_512x32}
set mode $::env(SIGNOFF_MODE)
set activity $::env(POWER_ACTIVITY)
set report $::env(POWER_REPORT)

# Read the typical corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $macro_names {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}

# Read the views and the routed layout
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $platform_lef/sg13g2_io.lef
read_lef $platform_lef/bondpad_70x70.lef
foreach macro $macro_names {
  set lef $platform_lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
  if {![file exists $lef]} {
    set lef $kit/sg13g2_sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
  }
  read_lef $lef
}
read_def $::env(POWER_DEF)

# Constrain the mode and load the parasitics
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# Annotate the activity window
set vcd_options {}
if {[info exists ::env(POWER_HOOKS)] && $::env(POWER_HOOKS) ne ""} {
  source $::env(POWER_HOOKS)
  if {[info procs hook_vcd_options] ne ""} {
    set vcd_options [hook_vcd_options]
  }
}
read_vcd {*}$vcd_options -scope $::env(POWER_SCOPE) $activity
report_activity_annotation

# Report the power
report_power
report_power -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set totals [sta::design_power [sta::cmd_corner]]
set file [open $report w]
puts $file [format "mode\t%s\ninternal_mw\t%.3f\nswitching_mw\t%.3f\nleakage_mw\t%.3f\ntotal_mw\t%.3f" $mode \
  [expr {[lindex $totals 0] * 1e3}] [expr {[lindex $totals 1] * 1e3}] [expr {[lindex $totals 2] * 1e3}] \
  [expr {[lindex $totals 3] * 1e3}]]
close $file
puts "mode_power: $mode total [format %.3f [expr {[lindex $totals 3] * 1e3}]] mW"
