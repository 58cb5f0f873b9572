# Pamir-CLU fill cells

set ::clock_tree_built 1
source flow/corners.tcl

# Fill the rows
# Only plain fill cells go in, because the kit's decap cells break M1.b beside routed wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save
save_stage $flow_stage
