# Pamir-CLU global route

set ::clock_tree_built 1
source flow/corners.tcl

# Route globally
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/$flow_stage/congestion.rpt -verbose

# Repair on the routes
estimate_parasitics -global_routing
report_stage routed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# Report and save
estimate_parasitics -global_routing
report_stage $flow_stage
save_stage $flow_stage
