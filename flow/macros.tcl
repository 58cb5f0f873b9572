# Macro placement by query

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]

# Find block instances by name and master pattern
proc find_macros {name_pattern master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    if {[string match $master_pattern [$master getName]] && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_on_grid {inst x y orientation} {
  global grid dbu
  set step [expr {double($grid) / $dbu}]
  set x [expr {round($x / $step) * $step}]
  set y [expr {round($y / $step) * $step}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "macros: %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

proc macro_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Place the band macros flush with the core edges
foreach entry $macro_bands {
  lassign $entry name_pattern master_pattern side edge orientation
  set insts [find_macros $name_pattern $master_pattern]
  if {[llength $insts] != 1} {
    error "macros: $name_pattern matches [llength $insts] instances of $master_pattern, not one"
  }
  set inst [lindex $insts 0]
  lassign [macro_size $inst] width height
  set x [expr {$side eq "left" ? $core_x0 : $core_x1 - $width}]
  set y [expr {$edge eq "bottom" ? $core_y0 : $core_y1 - $height}]
  place_on_grid $inst $x $y $orientation
}

# Place the frame banks in two rows
# Banks go by the number in their name, 0 to 3 in the upper row facing down and 4 to 7 in the lower row
# facing up.
set banks {}
foreach inst [find_macros $bank_pattern $bank_master] {
  regexp {frame_bank\D*(\d+)} [$inst getName] -> number
  lappend banks [list $number $inst]
}
if {[llength $banks] != 8} {
  error "macros: $bank_pattern matches [llength $banks] banks, not 8"
}
lassign [macro_size [lindex $banks 0 1]] bank_width bank_height
set row_width [expr {4 * $bank_width + 3 * $bank_gap}]
set row_x [expr {($core_x0 + $core_x1 - $row_width) / 2.0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
foreach item [lsort -integer -index 0 $banks] {
  lassign $item number inst
  set x [expr {$row_x + ($number % 4) * ($bank_width + $bank_gap)}]
  if {$number < 4} {
    place_on_grid $inst $x [expr {$middle_y + $bank_channel / 2.0}] R0
  } else {
    place_on_grid $inst $x [expr {$middle_y - $bank_channel / 2.0 - $bank_height}] MX
  }
}

# Fix the macros
foreach inst [find_macros * *] {
  $inst setPlacementStatus FIRM
}
