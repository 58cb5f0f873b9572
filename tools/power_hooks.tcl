# Power tool hooks

# Spread each net's signal over its pins
# The netlist simulation dumps nets, not cell pins, so without -nets only the ports would be annotated.
proc hook_vcd_options {} {
  return -nets
}
