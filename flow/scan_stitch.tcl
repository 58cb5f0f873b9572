# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "scan_stitch: no pad $pad"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: $pad/$pin is on no net"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc cell_center {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Place a point in strips walked in turns, as a strip and a place along it
proc snake_key {x y strip} {
  global core_bottom
  set row [expr {int(($y - $core_bottom) / $strip)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# Sort {key x y} items into strips walked in turns
proc snake_order {items strip} {
  set keyed {}
  foreach item $items {
    lassign $item key x y
    lappend keyed [list {*}[snake_key $x $y $strip] $item]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc place_beside {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Find the clock roots behind their pads
foreach clock $scan_clock_order {
  set clock_root($clock) [pad_net u_pad_$clock p2c]
  set clock_of($clock_root($clock)) $clock
}

# Trace a clock pin back through buffers and clock gates to its root
# The result is the clock and the clock gates passed, the flop's own gate first.
proc clock_branch {net} {
  global clock_of scan_clock_gate_masters
  set gates {}
  while {![info exists clock_of($net)]} {
    set source [net_driver $net]
    if {$source eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$source getInst]
    if {[[$inst getMaster] getName] in $scan_clock_gate_masters} {
      lappend gates $inst
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} {
      error "scan_stitch: clock net [$net getName] comes from [$inst getName], neither buffer nor clock gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list $clock_of($net) $gates]
}

# Count the flops behind a clock gate, through placement's buffers
proc gate_sinks {gate} {
  global gate_sink_count
  if {![info exists gate_sink_count($gate)]} {
    set count 0
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
          incr count
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          lappend pending [[output_pin $inst] getNet]
        }
      }
    }
    set gate_sink_count($gate) $count
  }
  return $gate_sink_count($gate)
}

# Predict a flop's clock insertion in tree levels
# Each gate on the way adds itself and a subtree of its own, about one level for every eightfold of its sinks,
# so a gated branch is clocked later than the free flops of its clock.
proc predicted_levels {gates} {
  global cts_cluster_size
  set levels 0
  foreach gate $gates {
    set sinks [gate_sinks $gate]
    incr levels [expr {1 + int(ceil(log(max($sinks, 2)) / log($cts_cluster_size)))}]
  }
  return $levels
}

# Collect the scan flops by clock
# Timing-driven placement may have resized flops, so a scan flop is known by its SCD pin. Spare cells are
# added before the stitch and stay off the chains.
foreach clock $scan_clock_order {
  set flops_of($clock) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[string match ${spare_prefix}* [$inst getName]]} continue
  lassign [clock_branch [[$inst findITerm CLK] getNet]] clock gates
  set domain($inst) $clock
  set levels($inst) [predicted_levels $gates]
  set branch($inst) [expr {[llength $gates] ? [[lindex $gates 0] getName] : ""}]
  lappend flops_of($clock) [list $inst {*}[cell_center $inst]]
}

proc distance {a b} {
  lassign [cell_center $a] ax ay
  lassign [cell_center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Order each clock by region, and each region from its latest branches to its free flops
# Regions are squares walked in turns. Inside a region the flops go by predicted insertion, latest first, each
# branch in one run, and each run in strips walked in turns, so that a link enters a branch of later insertion
# only where the chain passes into the next region. A run is walked backwards where that starts it nearer to
# the end of the run before.
set strip [expr {$scan_strip_height * $dbu}]
set region_size [expr {$scan_region_size * $dbu}]
set core [$block getCoreArea]
set order {}
foreach clock $scan_clock_order {
  set clock_start($clock) [llength $order]
  array unset region_flops
  foreach item $flops_of($clock) {
    lassign $item inst x y
    set column [expr {int(($x - [$core xMin]) / $region_size)}]
    set row [expr {int(($y - [$core yMin]) / $region_size)}]
    set region [list $row [expr {$row % 2 ? -$column : $column}]]
    lappend region_flops($region) $item
  }
  foreach region [lsort -integer -index 0 [lsort -integer -index 1 [array names region_flops]]] {
    array unset region_runs
    foreach item $region_flops($region) {
      set inst [lindex $item 0]
      lappend region_runs([list $levels($inst) $branch($inst)]) $item
    }
    set keyed {}
    foreach run [array names region_runs] {
      set walked [snake_order $region_runs($run) $strip]
      lassign [lindex $walked 0] inst x y
      lappend keyed [list [lindex $run 0] {*}[snake_key $x $y $strip] $walked]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    foreach run [lsort -integer -decreasing -index 0 $keyed] {
      set walked [lindex $run 3]
      if {[llength $order] && [llength $walked] > 1 &&
          [distance [lindex $order end] [lindex $walked end 0]] < [distance [lindex $order end] [lindex $walked 0 0]]} {
        set walked [lreverse $walked]
      }
      foreach item $walked {
        lappend order [lindex $item 0]
      }
    }
  }
}
set flop_count [llength $order]
set starts {}
foreach clock $scan_clock_order {
  lappend starts $clock_start($clock)
}
lappend starts $flop_count

# Move a synchronizer's first stage away from the end of a segment
proc is_first_stage {inst} {
  global scan_first_stage_patterns
  foreach pattern $scan_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

proc settle_end {chain first last} {
  if {![is_first_stage [lindex $chain $last]]} { return $chain }
  for {set index [expr {$last - 1}]} {$index >= $first} {incr index -1} {
    set inst [lindex $chain $index]
    if {![is_first_stage $inst]} {
      set chain [lreplace $chain $index $index]
      return [linsert $chain $last $inst]
    }
  }
  error "scan_stitch: a segment holds only first synchronizer stages"
}

# Cut each clock's order into one part a chain
# Every chain takes a share of each clock, launching clock first, so each passes once between the clocks. The
# last clock's shares make up the chains' lengths, which differ by one flop at most.
set chains {}
set taken 0
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set length [expr {$flop_count / $scan_chain_count + ($k < $flop_count % $scan_chain_count)}]
  set chain {}
  foreach clock $scan_clock_order first [lrange $starts 0 end-1] next [lrange $starts 1 end] {
    set count [expr {$next - $first}]
    if {$clock eq [lindex $scan_clock_order end]} {
      set share [expr {$length - [llength $chain]}]
      set offset [expr {$first + $taken}]
    } else {
      set share [expr {$count / $scan_chain_count + ($k < $count % $scan_chain_count)}]
      set offset [expr {$first + $k * ($count / $scan_chain_count) + min($k, $count % $scan_chain_count)}]
    }
    lappend chain {*}[lrange $order $offset [expr {$offset + $share - 1}]]
    if {$clock eq [lindex $scan_clock_order end]} {
      incr taken $share
    }
  }
  set first 0
  for {set index 1} {$index <= $length} {incr index} {
    if {$index == $length || $domain([lindex $chain $index]) ne $domain([lindex $chain $first])} {
      set chain [settle_end $chain $first [expr {$index - 1}]]
      set first $index
    }
  }
  lappend chains $chain
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from its scan_in pad to the test_mode AND of its scan_out pad
file mkdir $results/place
set record [open $results/place/$design_top.chains w]
set test_net [pad_net u_pad_$scan_test_port p2c]
set lockup_master [$db findMaster $scan_lockup_master]
set tie_master [$db findMaster $scan_tie_high_master]
set latches {}
for {set k 0} {$k < $scan_chain_count} {incr k} {
  set chain [lindex $chains $k]
  set source_net [pad_net u_pad_${scan_in_port}_$k p2c]

  # Find the AND input that the scan_in pad holds
  set out_net [pad_net u_pad_${scan_out_port}_$k c2p]
  set gate [[net_driver $out_net] getInst]
  set tail_pin NULL
  set test_pins 0
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] eq $source_net} { set tail_pin $iterm }
    if {[$iterm getNet] eq $test_net} { incr test_pins }
  }
  if {$tail_pin eq "NULL" || $test_pins != 1} {
    error "scan_stitch: [$gate getName] is not the AND of ${scan_in_port}\[$k\] and $scan_test_port"
  }

  puts $record "chain $k [llength $chain] ${scan_in_port}\[$k\] ${scan_out_port}\[$k\]"
  set late_entries($k) 0
  set wire 0
  set previous ""
  foreach inst $chain {
    lassign [cell_center $inst] x y

    # Hold the launching clock's last bit in a lockup latch, open while that clock is low
    # A latch also goes where the chain enters a branch scan_lockup_step levels later, in place of the hold
    # buffers that the link would need at the fast corner, unless the flop before it is a synchronizer's first
    # stage, which must feed nothing but its second stage and the next scan flop.
    set across [expr {$previous ne "" && $domain($inst) ne $domain($previous)}]
    set later [expr {$previous ne "" && $levels($inst) - $levels($previous) >= $scan_lockup_step &&
      ![is_first_stage $previous]}]
    if {$across || $later} {
      lassign [cell_center $previous] px py
      if {$across} {
        set name u_scan_lockup_$k
      } else {
        set name u_scan_lockup_${k}_[incr late_entries($k)]
      }
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset_n]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $source_net
      [$latch findITerm GATE_N] connect $clock_root($domain($previous))
      [$latch findITerm Q] connect $latch_net
      place_beside $latch [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
      place_beside $tie [expr {($px + $x) / 2}] [expr {($py + $y) / 2}]
      lappend latches [list $name $k $domain($previous) $domain($inst) \
        [expr {($px + $x) / 2.0 / $dbu}] [expr {($py + $y) / 2.0 / $dbu}]]
      puts $record "  latch $name"
      set source_net $latch_net
    }

    set scan_pin [$inst findITerm SCD]
    $scan_pin disconnect
    $scan_pin connect $source_net
    set source_net [output_net $inst]
    puts $record "  $domain($inst) [$inst getName]"
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - $px0) + abs($y - $py0)}]
    }
    set previous $inst
    set px0 $x
    set py0 $y
  }
  $tail_pin disconnect
  $tail_pin connect $source_net

  set counts {}
  foreach clock $scan_clock_order {
    set count 0
    foreach inst $chain {
      if {$domain($inst) eq $clock} { incr count }
    }
    lappend counts "$clock $count"
  }
  puts [format "scan_stitch: chain %d of %d flops (%s), %d lockup latches into later branches, %.0f um from flop\
    to flop, ends on %s" $k [llength $chain] [join $counts {, }] $late_entries($k) [expr {double($wire) / $dbu}] \
    [[lindex $chain end] getName]]
}
close $record
foreach latch $latches {
  lassign $latch name k from to x y
  if {$from eq $to} continue
  puts [format "scan_stitch: lockup latch %s in chain %d from %s to %s at (%.1f, %.1f) um" \
    $name $k $from $to $x $y]
}

# Build the scan_en tree in strips that widen with each level
set enable_net [pad_net u_pad_$scan_enable_port p2c]
set buffer_master [$db findMaster $scan_enable_buffer]

# Collect the SCE pins behind the buffers and inverter pairs of placement
set nodes {}
set repeaters {}
set pending [list $enable_net 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      if {$inverted} {
        error "scan_stitch: [$inst getName]/SCE takes scan_en inverted"
      }
      lappend nodes [list $iterm {*}[cell_center $inst]]
    } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
      lappend repeaters $inst
      lappend pending [[output_pin $inst] getNet] [expr {$inverted ^ ($kind eq "inv")}]
    }
  }
}
set sink_count [llength $nodes]
set level 0
set buffer_count 0
while {[llength $nodes] > $scan_enable_fanout} {
  set sorted [snake_order $nodes $strip]
  set count [llength $sorted]
  set groups [expr {($count + $scan_enable_fanout - 1) / $scan_enable_fanout}]
  set next {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sorted [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set buffer [odb::dbInst_create $block $buffer_master u_scan_en_buf_${level}_$group]
    set net [odb::dbNet_create $block scan_en_${level}_$group]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    place_beside $buffer $x $y
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffer_count
  }
  puts "scan_stitch: scan_en level $level, $groups buffers for $count loads"
  set nodes $next
  set strip [expr {$strip * sqrt($scan_enable_fanout)}]
  incr level
}
foreach node $nodes {
  set iterm [lindex $node 0]
  if {[$iterm getNet] ne $enable_net} {
    $iterm connect $enable_net
  }
}
# Remove the repeaters that no longer drive anything
set repeaters [lreverse $repeaters]
set removed 0
set progress 1
while {$progress} {
  set progress 0
  set kept {}
  foreach inst $repeaters {
    set net [[output_pin $inst] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set progress 1
    } else {
      lappend kept $inst
    }
  }
  set repeaters $kept
}
puts "scan_stitch: $removed placement repeaters left without loads removed, [llength $repeaters] kept for logic"
puts "scan_stitch: scan_en tree of $buffer_count $scan_enable_buffer in $level levels for $sink_count loads,\
  [llength $nodes] on the pad"

# Join the new cells to the supplies
global_connect
