# Pamir-CLU ECO final database

set ::clock_tree_built 1
source flow/corners.tcl

set stage_dir $results/$flow_stage
file mkdir $stage_dir

# Put the fill cells back
filler_placement $fill_cells
global_connect

# Check the layout
check_placement -verbose
puts "final: [count_markers $stage_dir/drc_check.rpt] DRC markers"
puts "final: [check_antennas -report_file $stage_dir/antenna.rpt] antenna violations"
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# Save the final database, DEF and netlist
save_stage $flow_stage
file copy -force $::env(ECO_PATCH_DIR)/$design_top.chains $stage_dir/$design_top.chains

# Report on extracted wires
extract_corners $stage_dir
report_stage $flow_stage

# Report the worst paths through the new cells
source eco/report_new.tcl
