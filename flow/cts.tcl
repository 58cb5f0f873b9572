# Pamir-CLU clock tree

source flow/corners.tcl

# Ask for early SRAM clocks
# The SRAMs' read data and their hold on written data both gain where an SRAM is clocked ahead of the registers
# around it, so their clock pins are given a lead for the tree to build.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_latency $sram_clock_lead $sram_clock_pins

# Build the trees
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -buf_list $cts_buffers -root_buf $cts_root_buffer \
  {*}[flow_hook cts_options]

# Read the constraints again behind the tree
set ::clock_tree_built 1
read_constraints

# Buffer the clock nets that got no tree
# The tree builder may leave a clock of a few registers on its gate or pad, and sign-off wants a tree on every
# clock, so each such net gets a buffer after its driver. The spare flops are passed over, because their clock
# pins sit on the tie nets, which carry no clock.
set small_clocks 0
set clock_nets {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  if {[string match ${spare_prefix}* [get_full_name $pin]]} continue
  set net [get_nets -of_objects $pin]
  if {[llength $net] && [lsearch -exact $clock_nets [get_full_name $net]] < 0} {
    lappend clock_nets [get_full_name $net]
  }
}
foreach name $clock_nets {
  set net [get_nets $name]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {![llength $drivers]} continue
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects [lindex $drivers 0]]]]
  if {[regexp {/sg13g2_(buf|inv)_} $cell]} continue
  set sinks [llength [get_pins -of_objects $net -filter "direction == input"]]
  if {$sinks > $small_clock_sinks} {
    puts "cts: $name from $cell drives $sinks sinks without a tree"
    continue
  }
  insert_buffer -net $name -buffer_cell $clock_buffer -buffer_name clock_leaf_$small_clocks \
    -net_name clock_leaf_net_$small_clocks
  puts "cts: buffered $name ($sinks sinks after $cell)"
  incr small_clocks
}
puts "cts: $small_clocks small clock nets buffered"

# Legalize the tree
detailed_placement
check_placement -verbose

# Report and save
estimate_parasitics -placement
report_stage $flow_stage
save_stage $flow_stage
