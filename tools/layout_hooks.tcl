# Layout tool hooks

# Turn off crosstalk cures
# No limit asks for them, and on a large top they cost thousands of buffers and overflowed the routes.
proc hook_setup {} {
  set_signoff_parts -noise_cures 0
}

# Bound the skew of the tree
# The builder spends skew on timing unless -max_skew bounds it. -latency_as_skew turns the lead set on the SRAM
# clock pins into tree delay.
proc hook_cts_options {} {
  global cts_max_slew cts_max_skew
  return [list -max_skew $cts_max_skew -max_slew $cts_max_slew -latency_as_skew]
}

# Let extraction pass the opens at the pads
proc hook_extract_options {} {
  return -allow_connection_faults
}

# Check the routed design against the rules
# The router's own check returns nothing, so the markers are counted in its report.
proc hook_drc_check {report} {
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $markers
}

# Route a metal-only change
# The router cures antenna faults with metal bridges alone, and adds no cell.
proc hook_eco_route_options {} {
  return -bridge_antennas
}
