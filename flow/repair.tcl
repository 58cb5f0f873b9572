# Pamir-CLU post-tree repair

set ::clock_tree_built 1
source flow/corners.tcl

# Clock the reset synchronizers late
# Removal at a reset pin holds the release of reset against that register's clock, and a gated branch far from
# its synchronizer is clocked up to 0.3 ns later than it at the fast corner. A delay cell on each synchronizer's
# clock pin moves every release of its tree later by the same amount, against recovery slack of over 4 ns.
set block [ord::get_db_block]
foreach {reset_domain reset_pattern} $reset_tree_roots {
  set synchronizer {}
  foreach inst [$block getInsts] {
    if {[string match $reset_pattern [$inst getName]]} {
      lappend synchronizer [$inst getName]
    }
  }
  if {[llength $synchronizer] != 1} {
    error "repair: $reset_pattern matches [llength $synchronizer] registers, not one"
  }
  set clock_pin [get_pins -of_objects [get_cells $synchronizer] -filter "name == CLK"]
  insert_buffer -load_pins $clock_pin -buffer_cell $reset_sync_clock_delay \
    -buffer_name u_reset_sync_delay_$reset_domain -net_name reset_sync_clock_$reset_domain
  set_dont_touch [get_cells u_reset_sync_delay_$reset_domain*]
  puts "repair: $reset_domain synchronizer clocked through $reset_sync_clock_delay"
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
