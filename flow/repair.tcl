# Pamir-CLU post-tree repair

set ::clock_tree_built 1
source flow/corners.tcl

# Delay the release of each reset tree
# Removal at a reset pin holds the release of reset against that register's clock, and a gated branch far from
# its synchronizer is clocked up to 0.3 ns later than it at the fast corner. A delay cell between each
# synchronizer and its root buffer moves every release of the tree later by the same amount, against recovery
# slack of over 4 ns, while the synchronizer keeps its own leaf of the clock tree.
set block [ord::get_db_block]
foreach {reset_domain reset_pattern} $reset_tree_roots {
  set synchronizer {}
  foreach inst [$block getInsts] {
    if {[string match $reset_pattern [$inst getName]]} {
      lappend synchronizer $inst
    }
  }
  if {[llength $synchronizer] != 1} {
    error "repair: $reset_pattern matches [llength $synchronizer] registers, not one"
  }
  set release_net [[$synchronizer findITerm Q] getNet]
  $release_net setDoNotTouch 0
  insert_buffer -net [$release_net getName] -buffer_cell $reset_release_delay \
    -buffer_name u_reset_release_$reset_domain -net_name reset_release_$reset_domain
  set release_cell [get_cells u_reset_release_$reset_domain*]
  set_dont_touch $release_cell
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $release_cell]]
  puts "repair: $reset_domain reset released through $reset_release_delay after [$synchronizer getName]"
}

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
