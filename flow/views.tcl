# Pamir-CLU hand-off views

# Each session loads one corner and one mode, because a timing model written with several corners loaded
# takes the slow corner's delays into the fast view and hides hold misses at the next level.
source flow/settings.tcl
set_thread_count $thread_count

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The timing models are written with the cell Liberty that sign-off times, the platform's copy (0.1.3). The flow
# closes timing on the kit's newer revision (0.1.4), which reads the worst slow-corner setup path about 0.2 ns
# slower: that margin stays inside the block and is not handed on.
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set results $::env(FLOW_RESULTS)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set macro_names {1P_512x32 1P_256x64 1P_256x32 2P_512x32}
set corner_libs {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_lib pad_lib sram_lib

# Read the corner's libraries
read_liberty $cell_libs/sg13g2_stdcell_$cell_lib.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_lib.lib
foreach macro $macro_names {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$sram_lib.lib
}

# Open the final layout
read_db $results/final/$design_top.odb

# Read the mode's constraints on the built trees
set ::clock_tree_built 1
set ::mode $mode
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
file mkdir $views
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/${design_top}_$mode.sdc
}

# Take sign-off's wires of the corner
# The views carry sign-off's own extraction of the layout, renamed by corner, so that they time the wires that
# were signed off and not the flow's.
if {$mode eq "func"} {
  set signoff_spef $::env(VIEW_PARASITICS)/$cell_lib.spef
  if {![file exists $signoff_spef]} {
    error "views: no sign-off wires at $signoff_spef"
  }
  set spef [expr {$corner eq "typ" ? "$design_top.spef" : "${design_top}_$corner.spef"}]
  file copy -force $signoff_spef $views/$spef
  puts "views: $corner wires taken from $signoff_spef"

  # Write the timing model on them
  read_spef $views/$spef
  write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib
  puts "views: $corner timing model written"
}

# Write the abstract once
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef $views/$design_top.lef
  puts "views: abstract written"
}
