# Pamir-CLU power grid

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Sort the pad ring
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set rails {VDD VSS}
set pads {}
set bond_pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad]} {
    lappend pads $inst
  } elseif {[$master getType] eq "COVER"} {
    lappend bond_pads $inst
  }
}

proc boxes_touch {first second} {
  expr {[$first xMin] <= [$second xMax] && [$second xMin] <= [$first xMax] &&
        [$first yMin] <= [$second yMax] && [$second yMin] <= [$first yMax]}
}

# Find the pins that feed the core rails
# A pad feeds a rail through the pin that its bond pad carries. Only these pins are joined to the core ring.
set feed_pins {}
foreach bond_pad $bond_pads {
  set net [[$bond_pad findITerm pad] getNet]
  if {$net eq "NULL" || [$net getName] ni $rails} continue
  foreach pad $pads {
    if {[[$pad getMaster] getType] eq "PAD_SPACER" || ![boxes_touch [$pad getBBox] [$bond_pad getBBox]]} continue
    foreach iterm [$pad getITerms] {
      if {[$iterm getNet] eq $net} {
        lappend feed_pins $iterm
        puts "pdn: [$pad getName] feeds [$net getName] through [[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $feed_pins] == 0} {
  error "pdn: no pad feeds VDD or VSS"
}

# Detach the other pad supply pins while the grid is built
# The generator joins every pad pin of a rail to the ring, so the pins that only pass the rail along the pad
# ring are taken off their nets until pdngen is done.
set detached {}
foreach pad $pads {
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $rails || $iterm in $feed_pins} continue
    lappend detached $iterm $net
    $iterm disconnect
  }
}
suppress_message PDN 189

# Build the ring and its pad joins
proc build_ring {} {
  global ring_width ring_spacing ring_core_offset tm1_strap_width strap_pitch strap_offset
  define_pdn_grid -name core_grid -voltage_domains CORE -connect_to_pads
  add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset -connect_to_pads
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_core_ring
}
build_ring
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}
pdngen

# Read the core ring, the joins and the TopMetal1 straps
set core [$block getCoreArea]
set ring {}
set joins {}
set tm1_straps {}
foreach net_name $rails {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set layer_name [[$box getTechLayer] getName]
      if {[$box getWireShapeType] eq "RING"} {
        lappend ring $net_name [$box getTechLayer] $rect
      } elseif {$layer_name eq "TopMetal2" && ([$box xMax] < [$core xMin] || [$box xMin] > [$core xMax])} {
        lappend joins $net_name $rect
      } elseif {$layer_name eq "TopMetal1"} {
        lappend tm1_straps $rect
      }
    }
  }
}

# Give each side of the ring its own segment
proc ring_segment {net_name side} {
  global ring
  set found {}
  foreach {name layer rect} $ring {
    if {$name ne $net_name} continue
    lassign $rect x0 y0 x1 y1
    set vertical [expr {$y1 - $y0 > $x1 - $x0}]
    if {($side in {west east}) != $vertical} continue
    switch $side {
      west {set score $x0}
      east {set score [expr {-$x1}]}
      south {set score $y0}
      north {set score [expr {-$y1}]}
    }
    if {$found eq "" || $score < [lindex $found 0]} {
      set found [list $score $layer $rect]
    }
  }
  if {$found eq ""} {
    error "pdn: $net_name ring has no $side side"
  }
  return [lrange $found 1 2]
}

proc rects_touch {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc micron_rect {rect} {
  global dbu
  set corners {}
  foreach value $rect {
    lappend corners [format %.2f [expr {$value / double($dbu)}]]
  }
  return "([lindex $corners 0], [lindex $corners 1]) ([lindex $corners 2], [lindex $corners 3])"
}

# Join the feeding pins that the generator left alone
# The kit's VDD pad bars TopMetal2 over its TopMetal1 supply bar, so the generator finds no via place there, and
# it joins no pad on the north and south sides. Such a join is drawn on the pad's own TopMetal2 pin, or else on
# its TopMetal1 pin under the other rail's TopMetal2 ring, with a via array where it meets a ring on the other
# layer.
set join_width [expr {round($pad_join_width * $dbu)}]
set join_space [expr {round($strap_join_space * $dbu)}]
set new_joins {}
foreach iterm $feed_pins {
  set pad [$iterm getInst]
  set pad_box [$pad getBBox]
  set pad_rect [list [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]]
  set net_name [[$iterm getNet] getName]
  set joined 0
  foreach {name rect} $joins {
    if {$name eq $net_name && [rects_touch $rect $pad_rect]} {
      set joined 1
    }
  }
  if {$joined} continue

  if {[$pad_box xMax] <= [$core xMin]} {
    set side west
  } elseif {[$pad_box xMin] >= [$core xMax]} {
    set side east
  } elseif {[$pad_box yMax] <= [$core yMin]} {
    set side south
  } else {
    set side north
  }

  # Take the pin's shape nearest the core, on TopMetal2 or else TopMetal1
  # Only a shape in the inner half of the pad counts, because the outer one is the bond pad's contact.
  set transform [$pad getTransform]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set pin_rect ""
  foreach join_layer {TopMetal2 TopMetal1} {
    set best ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $join_layer} continue
        set rect [$shape getBox]
        $transform apply $rect
        set reach [dict get [list west [expr {[$rect xMin] - $pad_x}] east [expr {$pad_x - [$rect xMax]}] \
          south [expr {[$rect yMin] - $pad_y}] north [expr {$pad_y - [$rect yMax]}]] $side]
        if {$reach >= 0 && ($best eq "" || $reach > $best)} {
          set best $reach
          set pin_rect [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
    if {$pin_rect ne ""} break
  }
  if {$pin_rect eq ""} {
    error "pdn: [$pad getName] has no pin toward the core on TopMetal1 or TopMetal2"
  }

  # Centre the join on the pin, clear of the TopMetal1 straps
  lassign [ring_segment $net_name $side] ring_layer ring_rect
  lassign $pin_rect px0 py0 px1 py1
  lassign $ring_rect rx0 ry0 rx1 ry1
  set across [expr {$side in {west east}}]
  set low [expr {$across ? $py0 : $px0}]
  set high [expr {$across ? $py1 : $px1}]
  set centre [expr {($low + $high) / 2}]
  set reach [expr {$across ? [list [expr {min($px0, $rx0)}] [expr {max($px1, $rx1)}]] :
                             [list [expr {min($py0, $ry0)}] [expr {max($py1, $ry1)}]]}]
  set place ""
  if {$join_layer eq "TopMetal1"} {
    for {set offset 0} {$offset <= $high - $low} {incr offset 10} {
      foreach candidate [list [expr {$centre - $offset}] [expr {$centre + $offset}]] {
        if {$candidate - $join_width / 2 < $low || $candidate + $join_width / 2 > $high} continue
        set keep [expr {$candidate - $join_width / 2 - $join_space}]
        set keep_rect [expr {$across ?
          [list [lindex $reach 0] $keep [lindex $reach 1] [expr {$keep + $join_width + 2 * $join_space}]] :
          [list $keep [lindex $reach 0] [expr {$keep + $join_width + 2 * $join_space}] [lindex $reach 1]]}]
        set clear 1
        foreach strap $tm1_straps {
          if {[rects_touch $strap $keep_rect]} {
            set clear 0
          }
        }
        if {$clear} {
          set place $candidate
          break
        }
      }
      if {$place ne ""} break
    }
    if {$place eq ""} {
      error "pdn: no place on [$pad getName] clear of the TopMetal1 straps"
    }
  } else {
    set place $centre
  }
  set join_low [expr {$place - $join_width / 2}]
  set join_high [expr {$place + $join_width / 2}]
  set join [expr {$across ? [list [lindex $reach 0] $join_low [lindex $reach 1] $join_high] :
                            [list $join_low [lindex $reach 0] $join_high [lindex $reach 1]]}]

  # Keep the join off the other rail's ring
  set other [lindex [lsearch -inline -not -all $rails $net_name] 0]
  lassign [ring_segment $other $side] other_layer other_rect
  if {[$other_layer getName] eq $join_layer && [rects_touch $join $other_rect]} {
    error "pdn: the $net_name join of [$pad getName] would cross the $other ring on $join_layer"
  }
  lappend new_joins $net_name $join_layer $join [expr {[$ring_layer getName] ne $join_layer}] $ring_rect
  if {$join_layer eq "TopMetal2"} {
    lappend joins $net_name $join
  }
  puts "pdn: [$pad getName] joined to the $side $net_name ring on $join_layer at [micron_rect $join] um"
}

# Place the TopMetal2 straps clear of the joins
# Each strap keeps strap_join_space to every join on the east and west sides (TM2.bR), so that it can run on
# to the ring on both sides. A strap of the regular pitch that falls too near a join is moved to the nearest
# place that is clear of the joins and of its neighbours.
set half_strap [expr {round($tm2_strap_width * $dbu / 2)}]
set clearance [expr {round($strap_join_space * $dbu) + $half_strap}]
set barred {}
foreach {name rect} $joins {
  lassign $rect x0 y0 x1 y1
  if {$x1 < [$core xMin] || $x0 > [$core xMax]} {
    lappend barred [list [expr {$y0 - $clearance}] [expr {$y1 + $clearance}]]
  }
}
proc strap_barred {centre} {
  global barred
  foreach span $barred {
    if {$centre > [lindex $span 0] && $centre < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
set step [expr {round($strap_pitch * $dbu / 2)}]
set neighbour_space [expr {2 * $half_strap + round($strap_join_space * $dbu)}]
set straps {}
set last ""
set index 0
for {set centre [expr {[$core yMin] + round($strap_offset * $dbu)}]} {$centre + $half_strap <= [$core yMax]} \
    {incr centre $step} {
  set net_name [lindex {VSS VDD} [expr {$index % 2}]]
  incr index
  set place $centre
  if {[strap_barred $centre]} {
    set place ""
    foreach span $barred {
      foreach candidate [list [expr {[lindex $span 0] - 10}] [expr {[lindex $span 1] + 10}]] {
        if {[strap_barred $candidate] || ($last ne "" && $candidate - $last < $neighbour_space) ||
            $candidate - $half_strap < [$core yMin] || $candidate + $half_strap > [$core yMax]} continue
        if {$place eq "" || abs($candidate - $centre) < abs($place - $centre)} {
          set place $candidate
        }
      }
    }
    if {$place eq ""} {
      error "pdn: no place clear of the joins for the $net_name strap at [expr {$centre / double($dbu)}] um"
    }
    puts "pdn: $net_name TopMetal2 strap moved from y [format %.2f [expr {$centre / double($dbu)}]] to\
      [format %.2f [expr {$place / double($dbu)}]] um, clear of the pad joins"
  }
  lappend straps $net_name $place
  set last $place
}

# Rebuild the grid with the straps
# The first grid's wires are removed by hand, because pdngen -ripup also removes the supply ports on the bond
# pads.
foreach net_name $rails {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
build_ring

# End the rails at the rows
# The rails take their current from the TopMetal1 straps alone. Joined to the core ring, they would carry ring
# current on 0.44 um Metal1.
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
foreach {net_name place} $straps {
  add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_strap_width -pitch $strap_pitch -nets $net_name \
    -offset [expr {($place - [$core yMin]) / double($dbu)}] -number_of_straps 1 -extend_to_core_ring
}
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

# Draw the own joins and their vias
# Each via is one array of the kit's TopVia2 rule over the whole overlap, as the generator draws them, so that
# the IR solver and the density check count all of its cuts.
set cut [expr {round(0.9 * $dbu)}]
set cut_pitch [expr {round(1.96 * $dbu)}]
set enclosure [expr {round(0.55 * $dbu)}]
foreach {net_name join_layer join needs_vias ring_rect} $new_joins {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  lassign $join x0 y0 x1 y1
  odb::dbSBox_create $swire [$tech findLayer $join_layer] $x0 $y0 $x1 $y1 STRIPE
  if {!$needs_vias} continue

  lassign $ring_rect rx0 ry0 rx1 ry1
  set left [expr {max($x0, $rx0)}]
  set right [expr {min($x1, $rx1)}]
  set bottom [expr {max($y0, $ry0)}]
  set top [expr {min($y1, $ry1)}]
  set columns [expr {($right - $left - 2 * $enclosure - $cut) / $cut_pitch + 1}]
  set rows [expr {($top - $bottom - 2 * $enclosure - $cut) / $cut_pitch + 1}]
  set via_name "join_via_${columns}_${rows}"
  set via [$block findVia $via_name]
  if {$via eq "NULL" || $via eq ""} {
    set via [odb::dbVia_create $block $via_name]
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$cut_pitch - $cut}]
    $params setYCutSpacing [expr {$cut_pitch - $cut}]
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  odb::dbSBox_create $swire $via [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] STRIPE
  puts "pdn: $columns x $rows TopVia2 cuts join the $net_name join at [micron_rect [list $left $bottom $right $top]] um"
}

# Reattach the pad supply pins
unsuppress_message PDN 189
foreach {iterm net} $detached {
  $iterm connect $net
}
