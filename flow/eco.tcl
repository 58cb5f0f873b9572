# Pamir-CLU ECO on the routed design

set ::clock_tree_built 1
source flow/corners.tcl

# Time the routed wires
# Setup counts as missed below the slack goal, and hold below the ECO's hold margin.
extract_corners $results/$flow_stage/before
set setup_misses 0
set hold_misses 0
foreach corner $corner_names {
  foreach {delay kind limit} [list max setup_misses $eco_setup_goal min hold_misses $eco_hold_margin] {
    lassign [slack_summary $corner $delay $limit] worst total failing
    puts [format "eco: before %s %s worst %.3f ns, %d endpoints under %.2f ns" $corner $delay $worst $failing $limit]
    incr $kind $failing
  }
}

# Repair the last misses
# Fillers come out so that new and resized cells find room, and the touched nets are routed again from what is
# left of their wires. Each kind of check is repaired only where it misses, because the shift-mode ECO must not
# give func's setup slack away.
if {$setup_misses || $hold_misses} {
  remove_fillers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  repair_design
  if {$setup_misses} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $results/$flow_stage/drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  puts "eco: [count_markers $results/$flow_stage/drc_check.rpt] DRC markers after the ECO route"
  puts "eco: [check_antennas -report_file $results/$flow_stage/antenna.rpt] antenna violations"
} else {
  puts "eco: nothing to repair"
}

# Save before extraction
save_stage $flow_stage

# Report on extracted wires
extract_corners $results/$flow_stage
report_stage $flow_stage
