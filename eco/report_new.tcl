# Pamir-CLU metal-only ECO: new paths, joined nets and scan links

set ::clock_tree_built 1
source flow/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set final_dir $results/final
foreach corner $corner_names {
  read_spef -corner $corner $final_dir/${design_top}_$corner.spef
}

proc fail {message} {
  puts "Error: eco: $message"
  exit 1
}

proc wire_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  return [expr {double([$wire getLength]) / $dbu}]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Read the used spares
set used {}
set handle [open $final_dir/spares_used.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line name master role
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { fail "used spare $name not in the design" }
  dict set used $role $inst
}
close $handle
if {![dict exists $used flag]} { fail "no flop among the used spares" }
set flop [dict get $used flag]
set flop_name [$flop getName]

# Report the worst paths through the used spares
set new_pins {}
dict for {role inst} $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_pins {*}[get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
foreach corner $corner_names {
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -through $new_pins -group_path_count 1 \
      -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      puts [format "eco: new paths %s %s %s: none timed" $flow_mode $corner $check]
      continue
    }
    set end [lindex $ends 0]
    set path [$end path]
    puts [format "eco: new paths %s %s %s worst %.3f ns, from %s to %s" $flow_mode $corner $check \
      [expr {[$end slack] * 1e9}] [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
  }
}

# Report the joined tree nets and the scan links
foreach pin {CLK RESET_B SCE SCD D} {
  set net [[$flop findITerm $pin] getNet]
  if {$net eq "NULL"} { fail "$flop_name/$pin on no net" }
  set cap [get_property [get_nets [$net getName]] capacitance]
  puts [format "eco: net %s %s, %d loads, %.1f um of wire, %s pF" $pin [$net getName] \
    [llength [loads_of $net]] [wire_length $net] $cap]
}
set q_net [[$flop findITerm Q] getNet]
puts [format "eco: net Q %s, %d loads, %.1f um of wire" [$q_net getName] [llength [loads_of $q_net]] \
  [wire_length $q_net]]
foreach iterm [loads_of $q_net] {
  if {[[$iterm getMTerm] getName] ne "SCD"} continue
  set link_to [$iterm getInst]
  foreach corner $corner_names {
    foreach {delay check} {max setup min hold} {
      foreach end [list "$flop_name/SCD" "[$link_to getName]/SCD"] {
        set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $end] -group_path_count 1]
        if {[llength $paths] == 0} {
          puts [format "eco: link %s %s %s %s: not timed" $flow_mode $corner $check $end]
          continue
        }
        puts [format "eco: link %s %s %s %s %.3f ns" $flow_mode $corner $check $end \
          [expr {[[lindex $paths 0] slack] * 1e9}]]
      }
    }
  }
}

# Check the limits on the joined nets
# Each net is named in the violators' report by its driver's pin or by a load's.
set names {}
foreach pin {CLK RESET_B SCE SCD D Q} {
  foreach iterm [[[$flop findITerm $pin] getNet] getITerms] {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
foreach corner $corner_names {
  with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators \
    -corner $corner]
  set hits {}
  foreach name [lsort -unique $names] {
    if {[string first $name $text] >= 0} { lappend hits $name }
  }
  puts "eco: limits $flow_mode $corner: [llength $hits] pins of the joined nets among the violators $hits"
}
