# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]

# Check the group's masters and area
set group_area 0.0
set group_cells 0
foreach entry [concat $spare_cells [list [list tielo $spare_tie_master 1]]] {
  lassign $entry kind name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  set master_of($kind) $master
  set group_area [expr {$group_area + $count * double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr group_cells $count
}
puts [format "spares: group of %d cells, %.1f um2 by the cell views" $group_cells $group_area]

# Find the macros and their halos
# The frame banks are found by name and master as the macro placement finds them, the band macros by class.
set banks {}
set keep_outs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[string match $bank_pattern [$inst getName]] && [string match $bank_master [$master getName]]} {
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Bound the two bank rows with their halos
set rows {}
foreach bank $banks {
  dict lappend rows [lindex $bank 1] $bank
}
if {[llength $banks] != 8 || [dict size $rows] != 2} {
  error "spares: [llength $banks] banks in [dict size $rows] rows, not 8 in 2"
}
foreach name {lower upper} y [lsort -integer [dict keys $rows]] {
  set boxes [dict get $rows $y]
  set bank_row($name) [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $halo}] [expr {$y - $halo}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $halo}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $halo}]]
}

# Cut the core into regions round the bank rows
set core [$block getCoreArea]
lassign $bank_row(lower) lower_x0 lower_y0 lower_x1 lower_y1
lassign $bank_row(upper) upper_x0 upper_y0 upper_x1 upper_y1
set regions [dict create \
  north   [list [$core xMin] $upper_y1 [$core xMax] [$core yMax]] \
  channel [list [expr {min($lower_x0, $upper_x0)}] $lower_y1 [expr {max($lower_x1, $upper_x1)}] $upper_y0] \
  south   [list [$core xMin] [$core yMin] [$core xMax] $lower_y0] \
  west    [list [$core xMin] $lower_y0 [expr {min($lower_x0, $upper_x0)}] $upper_y1] \
  east    [list [expr {max($lower_x1, $upper_x1)}] $lower_y0 [$core xMax] $upper_y1]]

# Size the footprint of a group, two rows of cells
set site [expr {round($site_width * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]
set group_width [expr {int(ceil($group_area * $dbu * $dbu / $row_pitch / 2.0 / $site)) * $site}]
set footprint_x [expr {$group_width / 2 + 2 * $site}]
set footprint_y $row_pitch

proc in_keep_out {x0 y0 x1 y1} {
  global keep_outs
  foreach box $keep_outs {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
  }
  return 0
}

# Find the free point of a tile nearest its free centroid
# The tile is sampled on a grid. A sample outside every halo is free, and it can take a group where the group's
# footprint round it clears every halo and stays in the region. The result is the free share and the point, or
# an empty point for a tile without room.
proc tile_site {tile region} {
  global spare_sample_step dbu footprint_x footprint_y
  lassign $tile x0 y0 x1 y1
  lassign $region rx0 ry0 rx1 ry1
  set step [expr {round($spare_sample_step * $dbu)}]
  set samples {}
  set total 0
  for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
      incr total
      if {[in_keep_out $x $y [expr {$x + 1}] [expr {$y + 1}]]} continue
      set left [expr {$x - $footprint_x}]
      set right [expr {$x + $footprint_x}]
      set bottom [expr {$y - $footprint_y}]
      set top [expr {$y + $footprint_y}]
      set fits [expr {$left >= $rx0 && $right <= $rx1 && $bottom >= $ry0 && $top <= $ry1 &&
        ![in_keep_out $left $bottom $right $top]}]
      lappend samples [list $x $y $fits]
    }
  }
  if {![llength $samples]} { return [list 0.0 {}] }
  set sum_x 0
  set sum_y 0
  foreach sample $samples {
    incr sum_x [lindex $sample 0]
    incr sum_y [lindex $sample 1]
  }
  set cx [expr {$sum_x / [llength $samples]}]
  set cy [expr {$sum_y / [llength $samples]}]
  set best {}
  set best_distance inf
  foreach sample $samples {
    lassign $sample x y fits
    if {!$fits} continue
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return [list [expr {double([llength $samples]) / $total}] $best]
}

# Lay out a group in two rows round a point, on the site and row grid
proc add_group {group x y} {
  global block spare_cells spare_prefix master_of site row_pitch group_width core
  set origin_x [$core xMin]
  set origin_y [$core yMin]
  set left [expr {$origin_x + (($x - $group_width / 2 - $origin_x) / $site) * $site}]
  set bottom [expr {$origin_y + (($y - $origin_y) / $row_pitch - 1) * $row_pitch}]
  set prefix ${spare_prefix}g${group}_

  set tie [odb::dbInst_create $block $master_of(tielo) ${prefix}tielo_0]
  set tie_net [odb::dbNet_create $block ${prefix}tie]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
  }
  set cells [list $tie]
  foreach entry $spare_cells {
    lassign $entry kind name count
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master_of($kind) $prefix${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      lappend cells $inst
    }
  }

  set x $left
  set y $bottom
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $left + $group_width && $y == $bottom} {
      set x $left
      set y [expr {$bottom + $row_pitch}]
    }
    $inst setOrient [expr {(($y - $origin_y) / $row_pitch) % 2 ? "MX" : "R0"}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x $width
  }
  return [llength $cells]
}

# Cut each region into tiles and place a group in each
set group 0
set total_cells 0
dict for {name region} $regions {
  lassign $region x0 y0 x1 y1
  set size [expr {[dict get $spare_tile_sizes $name] * $dbu}]
  set columns [expr {max(1, round(double($x1 - $x0) / $size))}]
  set lines [expr {max(1, round(double($y1 - $y0) / $size))}]
  set groups 0
  set remnants 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
      set tile [list [expr {$x0 + ($x1 - $x0) * $column / $columns}] [expr {$y0 + ($y1 - $y0) * $line / $lines}] \
        [expr {$x0 + ($x1 - $x0) * ($column + 1) / $columns}] [expr {$y0 + ($y1 - $y0) * ($line + 1) / $lines}]]
      lassign [tile_site $tile $region] free point
      if {$free < $spare_tile_min_free || ![llength $point]} {
        incr remnants
        continue
      }
      incr total_cells [add_group $group {*}$point]
      incr group
      incr groups
    }
  }
  puts [format "spares: %-7s %7.1f x %6.1f um, %d x %d tiles of %.0f x %.0f um, %d groups of %d cells, %d tiles\
    under half free left to their neighbours" $name [expr {double($x1 - $x0) / $dbu}] \
    [expr {double($y1 - $y0) / $dbu}] $columns $lines [expr {double($x1 - $x0) / $columns / $dbu}] \
    [expr {double($y1 - $y0) / $lines / $dbu}] $groups [expr {$groups * $group_cells}] $remnants]
}
puts [format "spares: %d groups, %d cells, %.0f um2" $group $total_cells [expr {$group * $group_area}]]

# Hold the gates and tie nets from sizing and removal
# The flops stay free, since the tree builder stops at a flop that cannot be touched. Their clock is on the tie
# net, so no tree reaches them.
set dont_touch_cells {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} continue
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} continue
  lappend dont_touch_cells [$inst getName]
}
set_dont_touch [get_cells $dont_touch_cells]
set_dont_touch [get_nets ${spare_prefix}*]
puts "spares: [llength $dont_touch_cells] gates and [llength [get_nets ${spare_prefix}*]] tie nets held from repair,\
  [expr {$total_cells - [llength $dont_touch_cells]}] spare flops left free"

# Join the spares to the supplies
global_connect
