# Pamir-CLU hold repair in shift mode

set ::clock_tree_built 1
source flow/corners.tcl

# Repair hold at both corners
# Only hold is repaired, because setup repair on the 40 ns shift clocks would size down what func needs.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_stage $flow_stage
save_stage $flow_stage
