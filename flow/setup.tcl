# Pamir-CLU layout set-up

source flow/settings.tcl
set_thread_count $thread_count

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set results $::env(FLOW_RESULTS)
set macro_names {1P_512x32 1P_256x64 1P_256x32 2P_512x32}

# Read the slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macro_names {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}

# Open the previous stage, or the views and the netlist
if {[info exists ::env(FLOW_INPUT_DB)]} {
  read_db $::env(FLOW_INPUT_DB)
} else {
  # Read the platform's cell and pad views, as sign-off does, so that its DEF reader knows every via rule.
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
  read_verilog $::env(FLOW_NETLIST)
  link_design $design_top
}
read_sdc $::env(FLOW_SDC)

# Set wire parasitics from the platform's correlation
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Bar pad and special cells from repair
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn*
  sg13g2_einvn*}
