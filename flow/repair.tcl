# Pamir-CLU post-tree repair

set ::clock_tree_built 1
source flow/corners.tcl

# Repair limits and timing at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_stage $flow_stage
save_stage $flow_stage
