# Pamir-CLU power grid

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core ring and grid
# TopMetal2 lines wider than 5 um keep 5 um to their neighbours (TM2.bR), so the ring keeps that spacing and
# the straps stay at 5 um width.
define_pdn_grid -name core_grid -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset -connect_to_pads
# End the rails at the rows
# The rails take their current from the TopMetal1 straps alone. Joined to the core ring, they carried ring current
# on 0.44 um Metal1, because most TopMetal2 straps stop short of the east and west ring beside the pad joins.
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Strap every SRAM on Metal5
# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 only, so Metal5 straps cross those pins and meet
# the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo $macro_halo \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 2.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
