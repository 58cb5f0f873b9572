# Scan link report

set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out_dir $::env(SCAN_LINKS_DIR)
file mkdir $out_dir

# Time the stage's wires
# A routed stage has extracted wires beside its database, and an earlier one is timed on placement estimates.
set stage_dir [file dirname $::env(FLOW_INPUT_DB)]
if {[file exists $stage_dir/${design_top}_fast.spef]} {
  foreach corner $corner_names {
    read_spef -corner $corner $stage_dir/${design_top}_$corner.spef
  }
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires estimated
}
puts "scan_links: [file tail $stage_dir] in $flow_mode mode, $wires wires"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1} {
    error "scan_links: [$inst getName] ([[$inst getMaster] getName]) has [llength $inputs] inputs on a scan or clock path"
  }
  return [lindex $inputs 0]
}

proc cell_area {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Find the clock roots behind their pads
foreach clock $scan_clock_order {
  set root_net [[[$block findInst u_pad_$clock] findITerm p2c] getNet]
  set clock_of($root_net) $clock
}

# Trace a clock pin back to its root
# The result is the clock, the gates passed from the flop up, and the sinks of the flop's own gate.
proc clock_branch {net} {
  global clock_of scan_clock_gate_masters
  set gates {}
  while {![info exists clock_of($net)]} {
    set source [driver_of $net]
    if {$source eq "NULL"} {
      error "scan_links: clock net [$net getName] has no driver"
    }
    set inst [$source getInst]
    if {[[$inst getMaster] getName] in $scan_clock_gate_masters} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[single_input $inst] getNet]
    }
  }
  return [list $clock_of($net) $gates]
}

# Count the flops behind each gate
# The count is taken through the tree's buffers, so that it matches the stitch's count before the tree.
proc gate_sinks {gate} {
  global gate_sink_count
  if {![info exists gate_sink_count($gate)]} {
    set count 0
    set pending [list [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set mterm [[$iterm getMTerm] getName]
        if {$mterm eq "CLK" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
          incr count
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
          }
        }
      }
    }
    set gate_sink_count($gate) $count
  }
  return $gate_sink_count($gate)
}

proc insertion {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

# Read the spares taken into use
set used_spares {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set handle [open $::env(SPARES_USED)]
  foreach line [split [read $handle] "\n"] {
    set name [lindex [regexp -inline -all {\S+} [regsub {#.*} $line {}]] 0]
    if {$name ne ""} {
      lappend used_spares $name
    }
  }
  close $handle
}

# Collect the scan flops and the lockup latches
# A used spare flop is a link of its chain, and the other spare flops stay out.
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} continue
  if {[string match ${spare_prefix}* [$inst getName]] && [$inst getName] ni $used_spares} continue
  lappend flops $inst
  lassign [clock_branch [[$inst findITerm CLK] getNet]] clock gates
  set branch($inst) [list $clock $gates]
}

# Trace every SCD pin back to the flop or port that launches it
# Buffers on the way are sorted into hold and delay buffers (hold* or sg13g2_dlygate*) and other repeaters.
set links {}
foreach flop $flops {
  set net [[$flop findITerm SCD] getNet]
  set hold_cells {}
  set other_cells {}
  set latch ""
  while 1 {
    set source [driver_of $net]
    if {$source eq "NULL"} {
      set from port
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      set from $inst
      break
    }
    if {[[$inst getMaster] getType] eq "PAD" || [string match sg13g2_IOPad* $master]} {
      set from port
      break
    }
    if {$master eq $scan_lockup_master} {
      set latch [$inst getName]
      set net [[$inst findITerm D] getNet]
      continue
    }
    if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* $master]} {
      lappend hold_cells $inst
    } else {
      lappend other_cells $inst
    }
    set net [[single_input $inst] getNet]
  }
  lappend links [list $from $flop $latch $hold_cells $other_cells]
}

# Sort the links by kind
proc link_kind {from to latch} {
  global branch
  if {$from eq "port"} { return "chain head" }
  lassign $branch($from) from_clock from_gates
  lassign $branch($to) to_clock to_gates
  if {$latch ne ""} {
    if {$from_clock ne $to_clock} { return "lockup latch, across clocks" }
    return "lockup latch, same clock"
  }
  if {$from_clock ne $to_clock} { return "across clocks" }
  if {![llength $from_gates] && ![llength $to_gates]} { return "free to free" }
  if {![llength $to_gates]} { return "gated to free" }
  if {![llength $from_gates]} { return "free to gated" }
  if {[lindex $from_gates 0] eq [lindex $to_gates 0]} { return "same gate" }
  return "gate to other gate"
}

# Predict the insertion from the structure
# Each gate adds a gate and a subtree, whose depth grows with the log of its sinks at eight sinks a buffer.
proc predicted_levels {inst} {
  global branch
  set levels 0
  foreach gate [lindex $branch($inst) 1] {
    set sinks [gate_sinks $gate]
    set levels [expr {$levels + 1 + int(ceil(log(max($sinks, 2)) / log(8)))}]
  }
  return $levels
}

# Write one line for each link
set kinds {"free to free" "same gate" "gate to other gate" "gated to free" "free to gated" "across clocks"
  "lockup latch, same clock" "lockup latch, across clocks" "chain head"}
foreach kind $kinds {
  set tally($kind) {0 0 0 0.0 0 0 0.0 0 0 inf}
}
set table [open $out_dir/links.tsv w]
puts $table [join {launch capture kind latch launch_levels capture_levels launch_insertion capture_insertion
  hold_buffers hold_area other_buffers scd_hold_slack} "\t"]
set late_step 0.02
set mispredicted 0
foreach link $links {
  lassign $link from to latch hold_cells other_cells
  set kind [link_kind $from $to $latch]
  set hold_area 0.0
  foreach cell $hold_cells {
    set hold_area [expr {$hold_area + [cell_area $cell]}]
  }
  set slack [get_property [get_pins [$to getName]/SCD] slack_min]
  set capture_insertion [insertion $to]
  set capture_levels [predicted_levels $to]
  if {$from eq "port"} {
    set from_name $scan_in_port
    set launch_insertion ""
    set launch_levels ""
  } else {
    set from_name [$from getName]
    set launch_insertion [insertion $from]
    set launch_levels [predicted_levels $from]
    if {$latch eq "" && $capture_levels <= $launch_levels && $capture_insertion > $launch_insertion + $late_step} {
      incr mispredicted
    }
  }
  puts $table [join [list $from_name [$to getName] $kind $latch $launch_levels $capture_levels $launch_insertion \
    $capture_insertion [llength $hold_cells] [format %.1f $hold_area] [llength $other_cells] $slack] "\t"]
  lassign $tally($kind) count held buffers area launch_sum capture_sum difference_sum measured later worst
  incr count
  if {[llength $hold_cells]} { incr held }
  incr buffers [llength $hold_cells]
  set area [expr {$area + $hold_area}]
  if {$launch_insertion ne ""} {
    set launch_sum [expr {$launch_sum + $launch_insertion}]
    set capture_sum [expr {$capture_sum + $capture_insertion}]
    set difference_sum [expr {$difference_sum + $capture_insertion - $launch_insertion}]
    incr measured
    if {$capture_insertion > $launch_insertion + $late_step} { incr later }
  }
  if {$slack < $worst} { set worst $slack }
  set tally($kind) [list $count $held $buffers $area $launch_sum $capture_sum $difference_sum $measured $later \
    $worst]
}
close $table

# Report the kinds
# Insertion is the clock arrival at the flop's CLK pin, earliest over the corners, which is the fast corner's.
# A link is held where it carries a hold or delay buffer, and the buffers are all of those on it. The
# means are over the links of a kind, and a link counts as later where its capture flop is clocked more than
# late_step after its launch flop.
puts [format "scan_links: %-28s %6s %6s %7s %9s %9s %9s %9s %6s %8s" kind links held buffers "area um2" \
  "launch ns" "capture" "diff ns" later "slack ns"]
set total_links 0
set total_held 0
set total_buffers 0
set total_area 0.0
foreach kind $kinds {
  lassign $tally($kind) count held buffers area launch_sum capture_sum difference_sum measured later worst
  if {!$count} continue
  set means {- - -}
  if {$measured} {
    set means [list [format %.3f [expr {$launch_sum / $measured}]] [format %.3f [expr {$capture_sum / $measured}]] \
      [format %+.3f [expr {$difference_sum / $measured}]]]
  }
  puts [format "scan_links: %-28s %6d %6d %7d %9.1f %9s %9s %9s %6d %8.3f" $kind $count $held $buffers $area \
    {*}$means $later $worst]
  incr total_links $count
  incr total_held $held
  incr total_buffers $buffers
  set total_area [expr {$total_area + $area}]
}
puts [format "scan_links: %-28s %6d %6d %7d %9.1f" total $total_links $total_held $total_buffers $total_area]

# Count all hold and delay buffers for comparison
set all_hold 0
set all_hold_area 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
    incr all_hold
    set all_hold_area [expr {$all_hold_area + [cell_area $inst]}]
  }
}
puts [format "scan_links: %d hold and delay buffers in the design, %.1f um2, %d of them on scan links" \
  $all_hold $all_hold_area $total_buffers]
puts "scan_links: $mispredicted links predicted not later at capture but measured over $late_step ns later"
puts "scan_links: table of every link in $out_dir/links.tsv"
