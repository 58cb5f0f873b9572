# Reset distribution trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reset_load_center {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc reset_span {items} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Cut a set of {pin x y} items into parts of equal size, each cut across the longer side of its set
proc reset_split {items parts} {
  if {$parts <= 1 || [llength $items] < 2} {
    return [list $items]
  }
  lassign [reset_span $items] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  return [concat [reset_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [reset_split [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc reset_centroid {items} {
  set sx 0
  set sy 0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Pick the buffer by the span that its net covers
proc reset_buffer_for {items} {
  global reset_tree_buffers dbu
  lassign [reset_span $items] x0 y0 x1 y1
  set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
  foreach {limit master} $reset_tree_buffers {
    if {$span <= $limit} { return $master }
  }
  return [lindex $reset_tree_buffers end]
}

# Drive a group of loads from a net through a balanced tree of the given depth
proc reset_build {net items depth prefix} {
  global block reset_tree_fanout reset_tree_nets reset_tree_insts
  if {$depth == 0} {
    foreach item $items {
      set pin [lindex $item 0]
      $pin disconnect
      $pin connect $net
    }
    return
  }
  set parts [expr {int(ceil([llength $items] / pow($reset_tree_fanout, $depth)))}]
  set parts [expr {min($parts, $reset_tree_fanout)}]
  set index 0
  foreach part [reset_split $items $parts] {
    if {[llength $part] == 0} continue
    set name ${prefix}_$index
    set master [[ord::get_db] findMaster [reset_buffer_for $part]]
    set buffer [odb::dbInst_create $block $master u_$name]
    set out_net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    lassign [reset_centroid $part] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend reset_tree_nets $out_net
    lappend reset_tree_insts $buffer
    reset_build $out_net $part [expr {$depth - 1}] $name
    incr index
  }
}

# Build one tree below each synchronized reset
# Repair may neither size the tree's buffers nor buffer its nets again, which would leave the rebuffer chains
# that a tree is built to avoid.
foreach {reset_domain reset_pattern} $reset_tree_roots {
  set reset_driver NULL
  foreach reset_inst [$block getInsts] {
    if {[string match $reset_pattern [$reset_inst getName]]} {
      set reset_driver $reset_inst
      break
    }
  }
  if {$reset_driver eq "NULL"} {
    error "reset_tree: no register matches $reset_pattern"
  }
  set reset_root_net [[$reset_driver findITerm Q] getNet]

  # Collect the loads behind the buffers that placement put on the net
  set reset_loads {}
  set reset_repeaters {}
  set reset_pending [list $reset_root_net]
  while {[llength $reset_pending]} {
    set reset_pending [lassign $reset_pending reset_net]
    $reset_net setDoNotTouch 0
    foreach reset_iterm [$reset_net getITerms] {
      if {![$reset_iterm isInputSignal]} continue
      set reset_inst [$reset_iterm getInst]
      set reset_master [[$reset_inst getMaster] getName]
      if {[regexp {^sg13g2_inv_\d+$} $reset_master]} {
        error "reset_tree: placement put an inverter ([$reset_inst getName]) on the $reset_domain reset"
      }
      if {[regexp {^sg13g2_buf_\d+$} $reset_master]} {
        $reset_inst setDoNotTouch 0
        lappend reset_repeaters $reset_inst
        lappend reset_pending [[$reset_inst findITerm X] getNet]
      } else {
        lappend reset_loads [concat [list $reset_iterm] [reset_load_center $reset_iterm]]
      }
    }
  }
  set reset_count [llength $reset_loads]
  set reset_depth 1
  while {pow($reset_tree_fanout, $reset_depth + 1) < $reset_count} {
    incr reset_depth
  }
  set reset_tree_nets {}
  set reset_tree_insts {}

  # Start with a root buffer beside the synchronizer
  set reset_root_master [[ord::get_db] findMaster $reset_tree_root_buffer]
  set reset_root [odb::dbInst_create $block $reset_root_master u_reset_tree_${reset_domain}]
  set reset_trunk [odb::dbNet_create $block reset_tree_${reset_domain}]
  foreach reset_item $reset_loads {
    [lindex $reset_item 0] disconnect
  }
  [$reset_root findITerm A] connect $reset_root_net
  [$reset_root findITerm X] connect $reset_trunk
  lassign [$reset_driver getLocation] reset_x reset_y
  $reset_root setLocation $reset_x $reset_y
  $reset_root setPlacementStatus PLACED
  lappend reset_tree_nets $reset_trunk
  lappend reset_tree_insts $reset_root
  reset_build $reset_trunk $reset_loads $reset_depth reset_tree_${reset_domain}

  # Remove the placement buffers, which drive nothing now
  foreach reset_inst [lreverse $reset_repeaters] {
    set reset_net [[$reset_inst findITerm X] getNet]
    odb::dbInst_destroy $reset_inst
    if {$reset_net ne "NULL"} {
      odb::dbNet_destroy $reset_net
    }
  }
  foreach reset_net [concat [list $reset_root_net] $reset_tree_nets] {
    $reset_net setDoNotTouch 1
  }
  foreach reset_inst $reset_tree_insts {
    $reset_inst setDoNotTouch 1
  }

  puts [format "reset_tree: %s from %s, %d loads, %d placement buffers removed, %d buffers, %d levels below a root buffer" \
    $reset_domain [$reset_driver getName] $reset_count [llength $reset_repeaters] \
    [expr {[llength $reset_tree_insts] - 1}] $reset_depth]
}
global_connect
