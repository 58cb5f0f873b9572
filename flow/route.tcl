# Pamir-CLU detailed route

set ::clock_tree_built 1
source flow/corners.tcl

# Route in detail
file mkdir $results/$flow_stage
detailed_route -output_drc $results/$flow_stage/drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
puts "route: [count_markers $results/$flow_stage/drc_check.rpt] DRC markers after detailed routing"
set antennas [check_antennas -report_file $results/$flow_stage/antenna.rpt]
puts "route: $antennas antenna violations"

# Save before extraction
# Extraction drops the router's patches, so the database and the DEF are written first.
save_stage $flow_stage

# Report on extracted wires
extract_corners $results/$flow_stage
report_stage $flow_stage
