# Pamir-CLU placement

source flow/setup.tcl
set_routing_layers -signal $signal_layers

# Place globally
set_placement_padding -global -left $place_padding -right $place_padding
global_placement -timing_driven -density $place_density

# Add the spare cell groups
source flow/spares.tcl

# Stitch the scan chains and build the reset trees
source flow/scan_stitch.tcl
source flow/reset_tree.tcl

# Repair slew, capacitance and fanout
# The pads drive and take the board directly, so no port gets a buffer.
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement

# Repair setup on the placed wires
# Weak gates left on long nets between the labeler and the frame banks cost about 2.5 ns at the slow corner,
# more than the clock tree will give back, so setup is repaired once here.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
source flow/report.tcl

file mkdir $results/place
write_db $results/place/$design_top.odb
write_def $results/place/$design_top.def
write_verilog $results/place/$design_top.v
flow_check_exit
