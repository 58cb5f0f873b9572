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
