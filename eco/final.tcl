# Pamir-CLU metal-only ECO: final database

set ::clock_tree_built 1
source flow/corners.tcl

set stage_dir $results/$flow_stage
file mkdir $stage_dir

# Check the layout
check_placement -verbose
puts "final: [count_markers $stage_dir/drc_check.rpt] DRC markers"
puts "final: [check_antennas -report_file $stage_dir/antenna.rpt] antenna violations"
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Save the final database, DEF, netlist and chains
save_stage $flow_stage
file copy -force $::env(ECO_SPARES_DIR)/$design_top.chains $stage_dir/$design_top.chains
file copy -force $::env(ECO_SPARES_DIR)/spares_used.txt $stage_dir/spares_used.txt

# Report on extracted wires
extract_corners $stage_dir
report_stage $flow_stage
