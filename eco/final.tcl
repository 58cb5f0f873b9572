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

# Take the cut layers' resistance from the technology LEF
# The platform's wire settings write their own estimates into the cut layers, a tenth of the LEF's values that
# sign-off extracts with, and hold then read up to 0.06 ns off sign-off's (R41). The 3.0 stages keep them.
set handle [open $platform/lef/sg13g2_tech.lef]
set layer ""
set cut 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    puts "final: $layer from [$tech_layer getResistance] to $ohms ohm a cut"
    $tech_layer setResistance $ohms
  }
}
close $handle

# Report on extracted wires
extract_corners $stage_dir
report_stage $flow_stage
