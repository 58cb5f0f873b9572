# Pamir-CLU ECO route

set ::clock_tree_built 1
source flow/corners.tcl
source eco/settings.tcl

set block [ord::get_db_block]
set stage_dir $results/$flow_stage
file mkdir $stage_dir

# Lock the start cells
set handle [open $::env(ECO_PATCH_DIR)/start_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  set start($name) 1
}
close $handle
set locked {}
foreach inst [$block getInsts] {
  if {[info exists start([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair antennas on the global routes of the changed nets
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set diodes [repair_antennas $diode_cell -ratio_margin $antenna_margin]
puts "eco: $diodes diodes after antenna repair"
detailed_placement
global_route -end_incremental

# Route in detail
# Nets that kept their wires are left as they are, and only the changed nets are wired.
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
puts "eco: [count_markers $stage_dir/drc_check.rpt] DRC markers after the ECO route"
puts "eco: [check_antennas -report_file $stage_dir/antenna.rpt] antenna violations"

# Unlock and save
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
save_stage $flow_stage
