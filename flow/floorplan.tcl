# Pamir-CLU floorplan

source flow/setup.tcl

# Make the die and the rows
initialize_floorplan -site $core_site -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Connect the pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Place the pad ring
# The platform's pad views name no site, so the ring gets sites of its own.
make_fake_io_site -name pad_site -width 1 -height 180
make_fake_io_site -name pad_corner_site -width 180 -height 180
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site \
  -offset $pad_ring_offset
place_pads -row IO_NORTH $pads_north
place_pads -row IO_SOUTH $pads_south
place_pads -row IO_EAST $pads_east
place_pads -row IO_WEST $pads_west
place_corners $pad_corner_master

# Fill the gaps between pads
# Every pad keeps a filler on each side, because some supply pads break the kit's rules where they abut
# another pad.
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$pad_filler_masters
}
connect_by_abutment

# Put a bond pad in front of every pad
place_bondpad -bond $bond_pad_master -offset $bond_pad_offset u_pad_*
remove_io_rows

# Put each port on its pad
place_io_terminals [get_pins u_pad_*/pad]

# Move the signal ports to Metal5
# Signal routing ends at Metal5, and ports count as routing. Each signal port keeps one pin, on the Metal5
# shape of its pad's pin, in place of those on TopMetal2 at the pad and its bond pad.
set block [ord::get_db_block]
set port_layer [[ord::get_db_tech] findLayer $max_signal_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set pad_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq ""} continue
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set transform [[$pad_pin getInst] getTransform]
  foreach mpin [[$pad_pin getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $port_layer} continue
      set rect [$shape getBox]
      $transform apply $rect
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $port_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

# Place the macros
source flow/macros.tcl

# Swap in scan flops before the grid
source flow/scan_swap.tcl

# Cut the rows under the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/pdn.tcl

# Save the floorplan
file mkdir $results/floorplan
write_db $results/floorplan/$design_top.odb
write_def $results/floorplan/$design_top.def
write_verilog $results/floorplan/$design_top.v
