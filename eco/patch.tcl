# Pamir-CLU ECO patch and placement

set ::clock_tree_built 1
source flow/corners.tcl
source eco/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $results/$flow_stage
file mkdir $stage_dir

# List the start cells
# Later ECO steps lock these cells, and the fill cells are put back after routing.
set start_file [open $stage_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  puts $start_file [$inst getName]
}
close $start_file

# Take the fill cells out
remove_fillers

# Lock every start cell
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] start cells locked"

# Keep the global routes of every untouched net
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Resolve a reference of the patch to a net
proc eco_net {reference} {
  global block
  lassign $reference kind name pin
  if {$kind eq "net"} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    return $net
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the patch names $name, which the database lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${::eco_prefix}net_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Count the loads of a net
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# Find the nets of the buffer tree behind a root net
proc tree_nets {root} {
  global eco_tree_buffers
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set buffer 0
      foreach pattern $eco_tree_buffers {
        if {[string match $pattern [[$inst getMaster] getName]]} { set buffer 1 }
      }
      if {!$buffer} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Find whether a net drives a buffer of a tree
proc drives_buffer {net} {
  global eco_tree_buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach pattern $eco_tree_buffers {
      if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
  }
  return 0
}

# Connect one pin, or keep it for a leaf of the tree behind a buffered net
# A pin whose net already drives the fanout limit, such as a clock, reset or scan enable root, is joined to
# the nearest net of that net's buffer tree once its cell is placed.
set new_insts {}
set tree_pins {}
proc eco_connect {inst pin reference} {
  global tree_pins eco_max_fanout
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  set net [eco_net $reference]
  if {[$iterm getIoType] eq "INPUT" && ([load_count $net] >= $eco_max_fanout || [drives_buffer $net])} {
    lappend tree_pins [list $iterm $net]
    return
  }
  $iterm connect $net
}

proc eco_create {name master_name pins} {
  global block db new_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name is in the database already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $pins {
    eco_connect $inst $pin $reference
  }
  lappend new_insts $inst
  return $inst
}

# Add registers as scan flops
proc eco_register {name master_name pins} {
  global scan_map new_registers
  if {![dict exists $scan_map $master_name]} {
    error "eco: register $name is a $master_name, which has no scan twin"
  }
  lappend new_registers [eco_create $name [dict get $scan_map $master_name] $pins]
}

proc eco_cell {name master_name pins} {
  eco_create $name $master_name $pins
}

# Move a changed input to its new cone
set old_nets {}
set changed_names {}
set endpoint_count 0
proc eco_endpoint {name pin reference} {
  global block old_nets endpoint_count
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: endpoint $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_nets $old
    lappend ::changed_names [$old getName]
  }
  $iterm disconnect
  $iterm connect [eco_net $reference]
  incr endpoint_count
}

# Apply the patch
set new_registers {}
source $::env(ECO_PATCH_TCL)
puts "eco: [llength $new_registers] registers and [expr {[llength $new_insts] - [llength $new_registers]}] cells added,\
  $endpoint_count inputs moved"

# Sweep the cells that drive nothing
# A net with no load left loses its driver, and the driver's inputs are looked at in turn. Antenna diodes on
# a dead net go with it.
set swept {}
set queue $old_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}]} continue
  if {[llength [$net getBTerms]]} continue
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  set live 0
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] ne $diode_cell} {
      set live 1
    }
  }
  if {$live} continue
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} continue
    set outputs 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        incr outputs
      }
    }
    if {$outputs} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && $input ne $net && [$iterm isInputSignal]} {
        lappend queue $input
      }
    }
    lappend swept [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
  }
  foreach iterm $loads {
    set diode [$iterm getInst]
    lappend swept [list [$diode getName] [[$diode getMaster] getName]]
    odb::dbInst_destroy $diode
  }
  odb::dbNet_destroy $net
}
set sweep_file [open $stage_dir/swept_cells.txt w]
foreach item $swept {
  puts $sweep_file [join $item " "]
}
close $sweep_file
puts "eco: [llength $swept] dead cells swept"

# Find the centre of a cell
proc cell_center {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Place new cells at the centre of what they connect to
# Cells that see only other new cells wait for those, and three more passes then settle the chain of them.
set placed [dict create]
for {set pass 0} {$pass < 60} {incr pass} {
  set waiting 0
  set settled [expr {[dict size $placed] == [llength $new_insts]}]
  foreach inst $new_insts {
    if {!$settled && [dict exists $placed $inst]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      set pins [$net getITerms]
      if {[llength $pins] > $eco_centroid_pins} continue
      foreach other $pins {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[lsearch -exact $new_insts $neighbour] >= 0 && ![dict exists $placed $neighbour]} continue
        if {[dict exists $placed $neighbour]} {
          lassign [dict get $placed $neighbour] x y
        } else {
          lassign [cell_center $neighbour] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      incr waiting
      continue
    }
    dict set placed $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  if {$settled} {
    incr settle_passes
    if {$settle_passes >= 3} break
  } else {
    set settle_passes 0
  }
  if {$waiting == [llength $new_insts] - [dict size $placed] && $waiting > 0 && $pass > 50} {
    error "eco: $waiting new cells connect to nothing placed"
  }
}
foreach inst $new_insts {
  lassign [dict get $placed $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells in free sites
detailed_placement
set moved 0
set total 0.0
foreach inst $new_insts {
  lassign [dict get $placed $inst] x y
  lassign [cell_center $inst] cx cy
  set distance [expr {abs($cx - $x) + abs($cy - $y)}]
  set total [expr {$total + $distance}]
  if {$distance > 30 * $dbu} {
    puts [format "eco: %s placed %.1f um from its target (%.1f, %.1f)" [$inst getName] [expr {$distance / $dbu}] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
puts [format "eco: new cells placed %.1f um on average from the centre of their connections" \
  [expr {$total / [llength $new_insts] / $dbu}]]

# Join a pin to the nearest net of a tree that has room for one more load
proc join_tree {iterm root} {
  global eco_max_fanout tree_cache
  if {![info exists tree_cache($root)]} {
    set tree_cache($root) [tree_nets $root]
  }
  lassign [cell_center [$iterm getInst]] x y
  set best NULL
  set best_distance inf
  set full NULL
  set full_distance inf
  foreach net $tree_cache($root) {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [cell_center [$load getInst]] lx ly
      set sum_x [expr {$sum_x + $lx}]
      set sum_y [expr {$sum_y + $ly}]
      incr count
    }
    if {$count == 0} continue
    set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
    if {[load_count $net] >= $eco_max_fanout} {
      if {$distance < $full_distance} {
        set full $net
        set full_distance $distance
      }
    } elseif {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # Take a full net where no other is left, for the repair to buffer
  if {$best eq "NULL"} {
    if {$full eq "NULL"} {
      error "eco: the tree of [$root getName] has no net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    puts "eco: every net of the tree of [$root getName] is full, [$full getName] is taken"
    set best $full
    set best_distance $full_distance
  }
  # A planned reset tree is held by dont_touch, which is lifted for the one connection.
  set held [$best isDoNotTouch]
  $best setDoNotTouch 0
  $iterm connect $best
  $best setDoNotTouch $held
  return [list [$best getName] [expr {$best_distance / $::dbu}]]
}

# Join clock, reset and other buffered pins to their trees
foreach item $tree_pins {
  lassign $item iterm root
  lassign [join_tree $iterm $root] name distance
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "eco: %s joins %s of the tree of %s, %.1f um away" $pin $name [$root getName] $distance]
}

# Join the scan enable of the new flops
set scan_enable_root [[[$block findInst u_pad_$scan_enable_port] findITerm p2c] getNet]
foreach inst $new_registers {
  join_tree [$inst findITerm SCE] $scan_enable_root
}

# Read the chains of the start layout
# Each chain is a list of {clock name} entries, with latches as {latch name}.
set chains {}
set handle [open $::env(ECO_START_CHAINS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) (\d+) (\S+) (\S+)} $line -> index length scan_in scan_out]} {
    lappend chains [list $index $scan_in $scan_out]
    set chain_entries($index) {}
  } elseif {[regexp {^  (\S+) (\S+)$} $line -> kind name]} {
    lappend chain_entries($index) [list $kind $name]
  }
}
close $handle
set chain_count [llength $chains]
if {$chain_count == 0 || [llength $new_registers] % $chain_count} {
  error "eco: [llength $new_registers] new flops do not spread evenly over $chain_count chains"
}
set per_chain [expr {[llength $new_registers] / $chain_count}]

# Group the new flops by place
# The flops are sorted along x and y in turn and cut into groups of equal size, one group a chain.
set items {}
foreach inst $new_registers {
  lappend items [list $inst {*}[cell_center $inst]]
}
set groups {}
foreach item [lsort -real -index 1 $items] {
  lappend groups_flat $item
}
for {set k 0} {$k < $chain_count} {incr k} {
  set group [lrange $groups_flat [expr {$k * $per_chain}] [expr {($k + 1) * $per_chain - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach item $group {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  lappend groups [list $group [expr {$sum_x / $per_chain}] [expr {$sum_y / $per_chain}]]
}

# Find each chain's nearest link between two clk_core flops
proc nearest_link {index x y} {
  global chain_entries block eco_scan_clock
  set entries $chain_entries($index)
  set best -1
  set best_distance inf
  for {set position 0} {$position < [llength $entries] - 1} {incr position} {
    lassign [lindex $entries $position] kind name
    lassign [lindex $entries [expr {$position + 1}]] next_kind next_name
    if {$kind ne $eco_scan_clock || $next_kind ne $eco_scan_clock} continue
    lassign [cell_center [$block findInst $name]] ax ay
    lassign [cell_center [$block findInst $next_name]] bx by
    set distance [expr {abs(($ax + $bx) / 2.0 - $x) + abs(($ay + $by) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $position
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Give each group the chain that keeps the scan wires shortest
proc permutations {items} {
  if {[llength $items] <= 1} { return [list $items] }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [list $item {*}$rest]
    }
  }
  return $result
}
set chain_indices {}
foreach chain $chains {
  lappend chain_indices [lindex $chain 0]
}
foreach group $groups {
  foreach index $chain_indices {
    set link_of($group,$index) [nearest_link $index [lindex $group 1] [lindex $group 2]]
  }
}
set best_total inf
foreach order [permutations $chain_indices] {
  set total 0.0
  set links {}
  foreach group $groups index $order {
    lassign $link_of($group,$index) position distance
    if {$position < 0} {
      set total inf
      break
    }
    set total [expr {$total + $distance}]
    lappend links $position
  }
  if {$total < $best_total} {
    set best_total $total
    set best_order $order
    set best_links $links
  }
}

# Stitch each group between the two flops of its link
foreach group $groups index $best_order position $best_links {
  set entries $chain_entries($index)
  set before [$block findInst [lindex [lindex $entries $position] 1]]
  set after_name [lindex [lindex $entries [expr {$position + 1}]] 1]
  set after [$block findInst $after_name]
  set scan_pin [$after findITerm SCD]
  set source_net [$scan_pin getNet]
  lappend changed_names [$source_net getName]
  set remaining [lmap item [lindex $group 0] {lindex $item 0}]
  set current $before
  set inserted {}
  while {[llength $remaining]} {
    set nearest -1
    set nearest_distance inf
    lassign [cell_center $current] cx cy
    foreach inst $remaining {
      lassign [cell_center $inst] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $inst
      }
    }
    set remaining [lsearch -all -inline -not -exact $remaining $nearest]
    [$nearest findITerm SCD] connect $source_net
    set source_net [[$nearest findITerm Q] getNet]
    lappend inserted [list $eco_scan_clock [$nearest getName]]
    set current $nearest
  }
  $scan_pin disconnect
  $scan_pin connect $source_net
  set chain_entries($index) [linsert $entries [expr {$position + 1}] {*}$inserted]
  puts [format "eco: chain %d takes %d flops between %s and %s" $index [llength $inserted] [$before getName] \
    $after_name]
}

# Write the chains
set record [open $stage_dir/$design_top.chains w]
foreach chain $chains {
  lassign $chain index scan_in scan_out
  set flops 0
  foreach entry $chain_entries($index) {
    if {[lindex $entry 0] ne "latch"} { incr flops }
  }
  puts $record "chain $index $flops $scan_in $scan_out"
  foreach entry $chain_entries($index) {
    puts $record "  [join $entry { }]"
  }
  puts "eco: chain $index of $flops flops"
}
close $record

# Route the changed nets again
# A net is changed where a new cell, a moved input or a scan link touches it, or where it lost a swept load.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK RESET}} {
      lappend changed_names [[$iterm getNet] getName]
    }
  }
}
set changed_names [lsort -unique $changed_names]
set rerouted 0
set changed_file [open $stage_dir/changed_nets.txt w]
foreach name $changed_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  puts $changed_file $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
close $changed_file
puts "eco: [llength $changed_names] changed nets, $rerouted of them had wires"
global_route -end_incremental

# Unlock the start cells and save
foreach inst $locked {
  if {[catch {$inst setPlacementStatus PLACED}]} continue
}
global_connect
check_placement -verbose
save_stage $flow_stage
