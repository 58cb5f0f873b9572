# Pamir-CLU metal-only ECO: spare mapping and route

set ::clock_tree_built 1
source flow/corners.tcl
source eco/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $results/$flow_stage
file mkdir $stage_dir
set start_dir $::env(ECO_START_DIR)

proc fail {message} {
  puts "Error: eco: $message"
  exit 1
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc span {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc flop_of {q_net_name} {
  global block
  set net [$block findNet $q_net_name]
  if {$net eq "NULL"} { fail "no net $q_net_name" }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} { fail "$q_net_name is not a flop output" }
  return [$driver getInst]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Read the start database's extracted wires
foreach corner $corner_names {
  read_spef -corner $corner $start_dir/${design_top}_$corner.spef
}
set start_cells [llength [$block getInsts]]

# Read the gate-level change
set handle [open $eco_netlist]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text
set gates {}
foreach {all master name body} [regexp -all -inline {(sg13g2_\w+)\s+(\w+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    dict set pins $pin [string trim $net]
  }
  dict set gates $name [dict create master $master pins $pins]
}
puts "eco: [dict size $gates] cells in $eco_netlist"

# Find the taps
# Each tap is found from the names that synthesis keeps: register outputs and clock-gate instances.
set taps {}
for {set context 0} {$context < 4} {incr context} {
  set gate [$block findInst "u_split.box\\\[$context\\\].u_gate.u_gate"]
  if {$gate eq "NULL"} { fail "no clock gate of the engine's box $context" }
  dict set taps "box_enable\[$context\]" [[$gate findITerm GATE] getNet]
}
for {set bit 2} {$bit < 8} {incr bit} {
  set net [$block findNet "u_filter.ds_maxima\\\[$bit\\\]"]
  if {$net eq "NULL"} { fail "no register output u_filter.ds_maxima\[$bit\]" }
  dict set taps "maxima\[$bit\]" $net
}

# Take the clear term from the next state of err_labels, which is set | (flag & !clear)
set labels [flop_of u_config.err_labels]
set next_driver [driver_of [[$labels findITerm D] getNet]]
set next_gate [$next_driver getInst]
if {[[$next_gate getMaster] getName] ne "sg13g2_a21o_1"} {
  fail "err_labels' next state is not an a21o ([[$next_gate getMaster] getName])"
}
set pins {}
foreach pin {A1 A2 B1} {
  dict set pins $pin [[[$next_gate findITerm $pin] getNet] getName]
}
if {[dict get $pins B1] ne "u_labeler.err_labels_set"} { fail "err_labels' set term is not on B1" }
if {[dict get $pins A1] eq "u_config.err_labels"} {
  dict set taps error_clear_n [[$next_gate findITerm A2] getNet]
} elseif {[dict get $pins A2] eq "u_config.err_labels"} {
  dict set taps error_clear_n [[$next_gate findITerm A1] getNet]
} else {
  fail "err_labels' hold term does not take the flag"
}

# Take the status select from the AND term that puts bist_done on the FIFO's word bit 16
set bit16 [[[flop_of "u_out_fifo.a_din_q\\\[16\\\]"] findITerm D] getNet]
proc reaches {net target depth} {
  if {$net eq $target} { return 1 }
  if {$depth == 0} { return 0 }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $target [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set selects {}
foreach iterm [loads_of [$block findNet u_config.bist_done]] {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {![regexp {^sg13g2_a22oi} [[$inst getMaster] getName]]} continue
  set pair [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]
  set output [$inst findITerm Y]
  if {[reaches [$output getNet] $bit16 2]} {
    lappend selects [[$inst findITerm $pair] getNet]
  }
}
if {[llength $selects] != 1} { fail "[llength $selects] AND terms put bist_done on word bit 16, expected 1" }
dict set taps status_select [lindex $selects 0]

# Take the FIFO's word bit 22, a constant 0 in status words
set word_flop [flop_of "u_out_fifo.a_din_q\\\[22\\\]"]
set word_pin [$word_flop findITerm D]
dict set taps fifo_word_22_in [$word_pin getNet]
foreach port [lsort [dict keys $taps]] {
  puts "eco: tap $port = [[dict get $taps $port] getName]"
}

# Place the new gates
# Taps sit at their drivers, the FIFO's bit at its flop; the tree pins and the scan link are left out here.
set fixed {}
dict for {port net} $taps {
  set driver [driver_of $net]
  if {$driver eq "NULL"} { fail "tap $port has no driver" }
  dict set fixed $port [centre [$driver getInst]]
}
dict set fixed fifo_word_22 [centre $word_flop]
set free_ports {clock reset_n scan_enable scan_in}

set members {}
dict for {name gate} $gates {
  dict for {pin net} [dict get $gate pins] {
    if {$net in $free_ports} continue
    dict lappend members $net $name
  }
}
proc estimate {placed} {
  global gates fixed members eco_centre_rounds
  set guess $placed
  set sum_x 0
  set sum_y 0
  dict for {port place} $fixed {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  set middle [list [expr {$sum_x / [dict size $fixed]}] [expr {$sum_y / [dict size $fixed]}]]
  dict for {name gate} $gates {
    if {![dict exists $guess $name]} { dict set guess $name $middle }
  }
  for {set round 0} {$round < $eco_centre_rounds} {incr round} {
    dict for {name gate} $gates {
      if {[dict exists $placed $name]} continue
      set points {}
      dict for {pin net} [dict get $gate pins] {
        if {[dict exists $fixed $net]} {
          lappend points [dict get $fixed $net]
        } elseif {[dict exists $members $net]} {
          foreach other [dict get $members $net] {
            if {$other ne $name} { lappend points [dict get $guess $other] }
          }
        }
      }
      if {[llength $points] == 0} continue
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set guess $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
  return $guess
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
set placed {}
set chosen {}
set taken {}
dict for {name gate} $gates {
  set guess [estimate $placed]
  set want [dict get $guess $name]
  set master [dict get $gate master]
  set best {}
  foreach inst [dict get $spares $master] {
    if {[dict exists $taken [$inst getName]]} continue
    set distance [span [centre $inst] $want]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} { fail "no free spare $master for $name" }
  set inst [lindex $best 1]
  dict set taken [$inst getName] $name
  dict set chosen $name $inst
  dict set placed $name [centre $inst]
  puts [format "eco: %-13s %-16s -> %-24s %7.1f um from its centre" $name $master [$inst getName] \
    [microns [lindex $best 0]]]
}
set flop_gate [lindex [dict keys [dict filter $gates script {name gate} {
  expr {[dict get $gate master] eq "sg13g2_sdfrbpq_1"}
}]] 0]
set flop [dict get $chosen $flop_gate]
set flop_place [centre $flop]

# Find the tree leaves
# A leaf is a net that drives pins of its kind and reaches its source through buffers, and inverters in pairs
# for scan_en, since repair put inverter pairs into that tree.
proc source_of {net} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list NULL $inverted] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master kind]} {
      if {[string match *inv* $master]} { set inverted [expr {!$inverted}] }
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list $inst $inverted]
  }
}

proc leaves {pin_name source_pattern} {
  global block eco_max_fanout flop_place
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set kind 0
    foreach iterm [loads_of $net] {
      if {[[$iterm getMTerm] getName] eq $pin_name} { set kind 1; break }
    }
    if {!$kind} continue
    lassign [source_of $net] source inverted
    if {$source eq "NULL" || $inverted || ![string match $source_pattern [$source getName]]} continue
    set loads [llength [loads_of $net]]
    set distance {}
    foreach iterm [$net getITerms] {
      set d [span [centre [$iterm getInst]] $flop_place]
      if {$distance eq "" || $d < $distance} { set distance $d }
    }
    lappend found [list $distance $net $loads]
  }
  return [lsort -integer -index 0 $found]
}

proc nearest_leaf {pin_name source_pattern} {
  global eco_max_fanout
  foreach leaf [leaves $pin_name $source_pattern] {
    lassign $leaf distance net loads
    if {$loads < $eco_max_fanout} { return $leaf }
  }
  fail "no leaf with room drives $pin_name pins from $source_pattern"
}

proc sink_hold {net} {
  set worst inf
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    foreach data {D SCD} {
      set pin [get_pins -quiet "[$inst getName]/$data"]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# Find the scan link and the clock leaf
# The flop goes between the pair of neighbouring clk_core flops of a chain with the shortest detour, with no
# lockup latch between them, and joins the clock leaf of one of them. Both must hang on free leaves, so that
# the three flops see almost no skew: a leaf of another insertion takes from the hold of one of the new links
# what it gives to the other, and each link had about 0.1 ns at the fast corner that way.
set clock_leaves {}
foreach leaf [leaves CLK $eco_clock_pad] {
  dict set clock_leaves [[lindex $leaf 1] getName] $leaf
}
proc free_leaf {inst} {
  global clock_leaves
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $clock_leaves [$net getName]]} { return {} }
  return [dict get $clock_leaves [$net getName]]
}
proc leaf_offer {leaf} {
  global eco_max_fanout eco_clock_hold_floor
  if {$leaf eq "" || [lindex $leaf 2] >= $eco_max_fanout} { return 0 }
  return [expr {[sink_hold [lindex $leaf 1]] >= $eco_clock_hold_floor}]
}

set handle [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set pairs {}
set previous {}
set index 0
foreach line $chain_lines {
  if {[regexp {^chain } $line]} {
    set previous {}
  } elseif {[regexp {^\s+(\S+)\s+(\S+)$} $line -> clock name]} {
    set name [string map {\\ {}} $name]
    if {$clock eq $eco_scan_clock && $previous ne ""} {
      set from [$block findInst [lindex $previous 1]]
      set to [$block findInst $name]
      if {$from eq "NULL" || $to eq "NULL"} { fail "chain flop $name or [lindex $previous 1] not in the design" }
      set detour [expr {[span [centre $from] $flop_place] + [span $flop_place [centre $to]]}]
      lappend pairs [list $detour $from $to [lindex $previous 0]]
    }
    set previous [expr {$clock eq $eco_scan_clock ? [list $index $name] : {}}]
  }
  incr index
}
set best {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair detour from to line
  foreach inst [list $from $to] {
    set leaf [free_leaf $inst]
    if {[free_leaf $from] ne "" && [free_leaf $to] ne "" && [leaf_offer $leaf]} {
      set best [concat $pair [list $leaf]]
      break
    }
  }
  if {$best ne ""} break
}
if {$best eq ""} { fail "no pair of clk_core flops on free leaves with room" }
lassign $best detour link_from link_to link_line clock_leaf
set link_pin [$link_to findITerm SCD]
set link_net [$link_pin getNet]
puts [format "eco: scan link between %s and %s, detour %.1f um" [$link_from getName] [$link_to getName] \
  [microns $detour]]

# Join the trees
set reset_leaf [nearest_leaf RESET_B $eco_reset_source]
set scan_leaf [nearest_leaf SCE $eco_scan_enable_pad]
set joins [dict create clock $clock_leaf reset_n $reset_leaf scan_enable $scan_leaf]
dict for {port leaf} $joins {
  lassign $leaf distance net loads
  puts [format "eco: join %s to %s, %d loads before, %.1f um from the flop" $port [$net getName] $loads \
    [microns $distance]]
}
puts [format "eco: clock leaf's sinks' worst hold %.3f ns" [sink_hold [lindex $clock_leaf 1]]]

# Rewire the spares
# The spares and their ties are held from repair, and are released before they are taken into use.
global_route -start_incremental
set touched {}
set nets {}
dict for {name inst} $chosen {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $held
    }
  }
}
proc net_for {wire} {
  global block taps joins nets eco_net_prefix eco_flag_net link_net flop_gate chosen
  if {[dict exists $nets $wire]} { return [dict get $nets $wire] }
  if {[dict exists $taps $wire]} {
    set net [dict get $taps $wire]
  } elseif {[dict exists $joins $wire]} {
    set net [lindex [dict get $joins $wire] 1]
  } elseif {$wire eq "scan_in"} {
    set net $link_net
  } else {
    set name [expr {$wire eq "err_lanes" ? $eco_flag_net : "$eco_net_prefix[string map {[ _ ] {}} $wire]"}]
    set net [odb::dbNet_create $block $name]
  }
  dict set nets $wire $net
  return $net
}
# Tree nets are held from repair, and are released for the join alone.
proc join_pin {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}
dict for {name gate} $gates {
  set inst [dict get $chosen $name]
  dict for {pin wire} [dict get $gate pins] {
    set net [net_for $wire]
    join_pin [$inst findITerm $pin] $net
    dict set touched [$net getName] $net
  }
}
foreach {iterm wire} [list $word_pin fifo_word_22 $link_pin err_lanes] {
  set old [$iterm getNet]
  set held [$old isDoNotTouch]
  $old setDoNotTouch 0
  $iterm disconnect
  $old setDoNotTouch $held
  join_pin $iterm [net_for $wire]
}
foreach net [list [dict get $taps fifo_word_22_in] $link_net] {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets touched"

# Route the changed nets
# Every other net keeps its wires, though the router may move a neighbour's to make way. Antenna faults may be
# cured by layer changes alone, since a diode would change the base layers: the hook gives the router's options
# for that.
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $drt_end_iteration -verbose 1 \
  {*}[flow_hook eco_route_options]
puts "eco: [count_markers $stage_dir/drc_check.rpt] DRC markers after the route"
puts "eco: [check_antennas -report_file $stage_dir/antenna.rpt] antenna violations"
if {[llength [$block getInsts]] != $start_cells} {
  fail "the route changed the cell count from $start_cells to [llength [$block getInsts]]"
}

# Write the used spares and the chains
set handle [open $stage_dir/spares_used.txt w]
puts $handle "# spare instance, cell, role in $eco_netlist"
dict for {name inst} $chosen {
  puts $handle [format "%-24s %-16s %s" [$inst getName] [[$inst getMaster] getName] $name]
}
close $handle
set handle [open $stage_dir/$design_top.chains w]
set index 0
set target_chain {}
foreach line $chain_lines {
  if {[regexp {^chain } $line]} { set current $index }
  if {$index == $link_line} { set target_chain $current }
  incr index
}
set index 0
foreach line $chain_lines {
  if {$index == $target_chain && [regexp {^chain (\S+) (\d+) (.*)$} $line -> chain length rest]} {
    set line "chain $chain [expr {$length + 1}] $rest"
    puts "eco: the flop joins chain $chain, now [expr {$length + 1}] flops"
  }
  puts $handle $line
  if {$index == $link_line} {
    puts $handle "  $eco_scan_clock [$flop getName]"
  }
  incr index
}
close $handle

check_placement -verbose
save_stage $flow_stage
