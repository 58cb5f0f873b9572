# Pamir-CLU metal-only spare trial

set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $results/$flow_stage
file mkdir $stage_dir

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Pick the group nearest the core's centre
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best {}
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}*nand2* [$inst getName]]} continue
  lassign [center $inst] x y
  set span [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$best eq "" || $span < [lindex $best 0]} {
    set best [list $span $inst]
  }
}
if {$best eq ""} {
  error "metal_trial: no spare NAND2 in the design"
}
set nand [lindex $best 1]
regexp "^(${spare_prefix}\[^_\]+)_" [$nand getName] -> group
set inverter [$block findInst ${group}_inv_0]
set flop [$block findInst ${group}_sdfrbpq_0]
if {$inverter eq "NULL" || $flop eq "NULL"} {
  error "metal_trial: group $group lacks its inverter or flop"
}
puts "metal_trial: group $group, [$nand getName], [$inverter getName], [$flop getName]"

# Find a logic input near the group
# The pin must be a data input of a plain gate on a net with one driver, away from clocks, resets and scan.
set candidate {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ${spare_prefix}* $name] || ![regexp {^sg13g2_(nand|nor|and|or|a21|o21|xor|xnor)} $master]} continue
  if {[$inst isDoNotTouch]} continue
  set span [distance $inst $nand]
  if {$candidate ne "" && $span >= [lindex $candidate 0]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [driver_of $net] eq "NULL"} continue
    set candidate [list $span $iterm]
    break
  }
}
set load_pin [lindex $candidate 1]
set live_net [$load_pin getNet]
puts "metal_trial: live net [$live_net getName] into [[$load_pin getInst] getName]/[[$load_pin getMTerm] getName]"

# Find the clk_core leaf and the core reset leaf nearest the flop
# The clock leaf must hang on buffers alone from the clk_core pad, so that it is a free branch.
proc buffered_from {net pad} {
  while {1} {
    set source [driver_of $net]
    if {$source eq "NULL"} { return 0 }
    if {[$source getName] eq $pad} { return 1 }
    if {![regexp {^sg13g2_buf_} [[$source getMaster] getName]]} { return 0 }
    set net [[$source findITerm A] getNet]
  }
}

proc nearest_net {pattern kind {pad ""}} {
  global block flop
  set best {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $kind && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
        incr sinks
      }
    }
    if {$sinks == 0 || ($pad ne "" && ![buffered_from $net $pad])} continue
    set span [distance $inst $flop]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $net]
    }
  }
  if {$best eq ""} {
    error "metal_trial: no net behind $pattern drives a $kind pin"
  }
  return [lindex $best 1]
}
set clock_net [nearest_net clkbuf_leaf* CLK u_pad_clk_core]
set reset_net [nearest_net u_reset_tree_core* RESET_B]
puts "metal_trial: clock leaf [$clock_net getName], reset leaf [$reset_net getName]"

# Rewire the spares
# The live net passes through the NAND2 with both inputs joined and the inverter, so the logic is unchanged.
# The spares and their tie net are held from repair, and are released before they are taken into use.
global_route -start_incremental
set tie_net [[$nand findITerm A] getNet]
foreach inst [list $nand $inverter $flop] {
  $inst setDoNotTouch 0
}
set touched [list $live_net $tie_net $clock_net $reset_net]
set held {}
foreach net $touched {
  if {[$net isDoNotTouch]} {
    lappend held $net
    $net setDoNotTouch 0
  }
}
set inverted [odb::dbNet_create $block ${group}_trial_n]
set restored [odb::dbNet_create $block ${group}_trial_p]
foreach pin {A B} {
  [$nand findITerm $pin] disconnect
  [$nand findITerm $pin] connect $live_net
}
[$nand findITerm Y] connect $inverted
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $inverted
[$inverter findITerm Y] connect $restored
$load_pin disconnect
$load_pin connect $restored
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock_net
[$flop findITerm RESET_B] disconnect
[$flop findITerm RESET_B] connect $reset_net
foreach net $held {
  $net setDoNotTouch 1
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Route the changed nets
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
puts "metal_trial: [count_markers $stage_dir/drc_check.rpt] DRC markers after the route"
puts "metal_trial: [check_antennas -report_file $stage_dir/antenna.rpt] antenna violations"
check_placement -verbose
save_stage $flow_stage
