# Pamir-CLU stage report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flow_failures {}

proc flow_check {name passed detail} {
  global flow_failures
  if {$passed} {
    puts "flow-check: $name pass ($detail)"
  } else {
    puts "flow-check: $name FAIL ($detail)"
    lappend flow_failures $name
  }
}

proc flow_check_exit {} {
  global flow_failures
  if {[llength $flow_failures]} {
    puts "flow-check: [llength $flow_failures] failed: $flow_failures"
    exit 1
  }
}

# Report setup slack per clock
foreach clock {clk_core clk_fe} {
  with_output_to_variable text [list report_checks -path_delay max -path_group $clock \
    -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3]
  set worst inf
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  puts [format "timing: %s setup worst slack %.3f ns, TNS %.3f ns, %d failing endpoints" $clock $worst $total \
    $failing]
}
report_tns -digits 3
report_wns -digits 3

# Show the worst paths
foreach clock {clk_core clk_fe} {
  report_checks -path_delay max -path_group $clock -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3
}
report_checks -path_delay min -group_path_count 3 -digits 3

source flow/reset_report.tcl
report_reset_trees

# Report area and utilization
report_design_area

# Check for unconstrained endpoints
# The spare flops' clock pins sit on their tie nets, so they are listed as unclocked and counted apart.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set unconstrained 0
set unclocked 0
set spare_unclocked 0
set listing ""
foreach line [split $text "\n"] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> count]} {
    incr unconstrained $count
    set listing ""
  } elseif {[regexp {There (?:are|is) (\d+) (?:unclocked register/latch pins?|register/latch pins? with no clock)} \
      $line -> count]} {
    incr unclocked $count
    set listing unclocked
  } elseif {$listing eq "unclocked" && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[string match ${spare_prefix}* $pin]} { incr spare_unclocked }
  } else {
    set listing ""
  }
}
set unclocked [expr {$unclocked - $spare_unclocked}]
flow_check unconstrained [expr {$unconstrained == 0 && $unclocked == 0}] \
  "$unconstrained unconstrained endpoints, $unclocked unclocked register pins,\
  $spare_unclocked spare flop clock pins on their ties"
puts $text

# Check macro placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend macro_faults "$name off the manufacturing grid" }
  if {[$inst getOrient] ni {R0 MX}} { lappend macro_faults "$name turned [$inst getOrient]" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "$name not fixed" }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    if {[[$box getBox] overlaps [[$other getBBox] getBox]]} { lappend macro_faults "$name overlaps [$other getName]" }
  }
}
flow_check macros [expr {[llength $macro_faults] == 0}] "[llength $macros] macros[join [concat {{}} $macro_faults] {, }]"

# Check supply connections
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
  }
}
flow_check supply_pins [expr {$open_supply == 0}] "$open_supply supply pins on no net"
foreach net {VDD VSS} {
  set passed [expr {![catch {check_power_grid -net $net -dont_require_terminals} message]}]
  flow_check grid_$net $passed [expr {$passed ? "connected" : $message}]
}

# Count north-south nets across each bank row
# Over the banks only Metal5 runs, east-west, so every net with pins above and below a row climbs past it in
# the side channels or the gaps between banks, on Metal2 and Metal4.
set bank_rows {}
foreach inst $macros {
  if {![string match $bank_pattern [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend bank_rows [$box yMin] $box
}
set layer_pitch [expr {0.48 * $dbu}]
dict for {row_y boxes} $bank_rows {
  set row_x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set row_x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set row_y1 [[lindex $boxes 0] yMax]
  set covered 0
  foreach box $boxes { incr covered [expr {[$box xMax] - [$box xMin]}] }
  set free_width [expr {([$core xMax] - [$core xMin]) - $covered}]
  set tracks [expr {int(2 * $free_width / $layer_pitch)}]
  set crossing 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set above 0
    set below 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {$y >= $row_y1} { set above 1 } elseif {$y < $row_y} { set below 1 }
    }
    if {$above && $below} { incr crossing }
  }
  set share [expr {100.0 * $crossing / $tracks}]
  puts [format "channels: bank row at y %.1f um, %d north-south nets on %d side tracks (%.0f%%)" \
    [expr {double($row_y) / $dbu}] $crossing $tracks $share]
}

# Count scan flops
# Spare flops stay outside the chains and are counted apart.
set flops 0
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ${spare_prefix}* [$inst getName]]} {
    if {[string match sg13g2_*df* $master]} { incr spare_flops }
  } elseif {[string match sg13g2_sdf* $master]} {
    incr flops
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr flops
  }
}
puts [format "scan: %d of %d flops are scan flops (%.1f%%)" $scan_flops $flops \
  [expr {$flops ? 100.0 * $scan_flops / $flops : 0}]]
puts "scan: spare flops: $spare_flops, outside the chains"
