# Pamir-CLU antenna repair

set ::clock_tree_built 1
source flow/corners.tcl

# Repair antennas on the global routes
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set diodes [repair_antennas $diode_cell -ratio_margin $antenna_margin]
puts "antenna: $diodes diodes after repair"
set remaining [check_antennas -report_file $results/$flow_stage/antenna.rpt]
puts "antenna: $remaining violations left on the global routes"
check_placement -verbose

# Report and save
estimate_parasitics -global_routing
report_stage $flow_stage
save_stage $flow_stage
