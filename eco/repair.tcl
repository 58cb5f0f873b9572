# Pamir-CLU ECO repair

set ::clock_tree_built 1
source flow/corners.tcl
source eco/settings.tcl

set block [ord::get_db_block]
set stage_dir $results/$flow_stage
file mkdir $stage_dir

# Read the start cells and the changed nets of the patch
proc read_names {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $names] == 0} {
    error "eco: $path is empty"
  }
  return $names
}
foreach name [read_names $::env(ECO_PATCH_DIR)/start_cells.txt] {
  set start($name) 1
}
foreach name [read_names $::env(ECO_PATCH_DIR)/changed_nets.txt] {
  set changed($name) 1
}

# Hold every start cell and unchanged net
# Repair may then size and buffer only the new cells and the changed nets. Nets that were held already, such
# as the planned reset trees, stay held afterwards.
set held_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {![info exists start([$inst getName])]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[info exists changed([$net getName])] || [$net isSpecial] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
puts "eco: [llength $held_cells] cells and [llength $held_nets] nets held, [array size changed] nets free"

# Time on the global routes
estimate_parasitics -global_routing
report_stage before_repair

# Repair the new and changed nets
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Repair hold of the new scan links in shift mode
set flow_mode shift
read_constraints
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $eco_shift_hold_margin
set flow_mode func
read_constraints

# Legalize the new buffers and route them
detailed_placement
global_route -end_incremental
check_placement -verbose

# Release the holds and save
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
estimate_parasitics -global_routing
report_stage $flow_stage
save_stage $flow_stage
