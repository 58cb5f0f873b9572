# Pamir-CLU final database

set ::clock_tree_built 1
source flow/corners.tcl

# Check the layout
file mkdir $results/$flow_stage
check_placement -verbose
puts "final: [count_markers $results/$flow_stage/drc_check.rpt] DRC markers"
puts "final: [check_antennas -report_file $results/$flow_stage/antenna.rpt] antenna violations"
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Save the final database, DEF and netlist
save_stage $flow_stage

# Report the spare groups and their reach
puts [exec python3 scripts/spare_report.py --def $results/$flow_stage/$design_top.def --settings flow/settings.tcl]

# Report on extracted wires
extract_corners $results/$flow_stage
report_stage $flow_stage
