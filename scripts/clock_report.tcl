# Clock tree report

# Read the settings from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    error "clock_report: $name is not set"
  }
  return $default
}

set lef_files [setting CLOCK_REPORT_LEF required]
set lib_files [setting CLOCK_REPORT_LIB required]
set sdc_files [setting CLOCK_REPORT_SDC required]
set def_file [setting CLOCK_REPORT_DEF]
set odb_file [setting CLOCK_REPORT_ODB]
set spef_file [setting CLOCK_REPORT_SPEF]
set rc_script [setting CLOCK_REPORT_RC_TCL]
set excluded_ports [setting CLOCK_REPORT_EXCLUDE_PORTS]
set out_file [setting CLOCK_REPORT_OUT required]
set mode [setting SIGNOFF_MODE func]
set corner [setting CLOCK_REPORT_CORNER unnamed]
puts "clock_report: mode $mode, corner $corner"

# Read the design
if {$odb_file ne ""} {
  read_db $odb_file
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  if {$def_file eq ""} {
    error "clock_report: neither CLOCK_REPORT_DEF nor CLOCK_REPORT_ODB is set"
  }
  read_def $def_file
}
foreach lib $lib_files {
  read_liberty $lib
}

# Record clock-path slew limits while the constraints are read
# OpenSTA keeps no query for a clock's slew limit, so the SDC command is wrapped to note each -clock_path limit.
set clock_slew_limits {}
rename set_max_transition clock_report_set_max_transition
proc set_max_transition {args} {
  set flags [lsearch -all -inline -glob $args -*]
  set values [lsearch -all -inline -not -glob $args -*]
  if {"-data_path" ni $flags && [llength $values] == 2} {
    set objects [lindex $values 1]
    foreach object $objects {
      if {![catch {get_name $object} name] && ![catch {get_clocks $name} clocks] && [llength $clocks] > 0} {
        lappend ::clock_slew_limits [list $name [lindex $values 0]]
      }
    }
  }
  uplevel 1 [list clock_report_set_max_transition {*}$args]
}
foreach sdc $sdc_files {
  puts "clock_report: reading $sdc"
  read_sdc $sdc
}
rename set_max_transition {}
rename clock_report_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# Read or estimate parasitics
if {$spef_file ne ""} {
  read_spef $spef_file
} elseif {$rc_script ne ""} {
  source $rc_script
  estimate_parasitics -placement
} else {
  error "clock_report: no SPEF and no RC script, so no parasitics"
}

# Walk each clock tree from its source
# A pin belongs to the tree while the clock reaches it; an instance whose outputs carry no clock is a sink.
proc walk_clock {clock} {
  set rows {}
  set seen [dict create]
  set queue [get_property $clock sources]
  while {[llength $queue] > 0} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set next {}
    foreach reached [get_fanout -from $pin -pin_levels 1 -flat] {
      if {[get_full_name $reached] eq $name} continue
      if {[lsearch -exact [lmap c [get_property $reached clocks] {get_name $c}] [get_name $clock]] < 0} continue
      lappend next $reached
    }
    set kind tree
    if {[get_property $pin is_port]} {
      set kind source
    } elseif {[get_property $pin direction] eq "input" && [llength $next] == 0} {
      set kind [expr {[get_property $pin is_register_clock] ? "register" : "sink"}]
    }
    lappend rows [list $kind $pin]
    lappend queue {*}$next
  }
  return $rows
}

# Take the latency of the edge whose parity fits the pin
# A pin behind an inverter rises on the source's falling edge; the fitting parity is the one whose rise and fall
# latencies agree.
proc pin_latency {pin rise_edge fall_edge} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  set direct [list [expr {$rise - $rise_edge}] [expr {$fall - $fall_edge}]]
  set inverted [list [expr {$rise - $fall_edge}] [expr {$fall - $rise_edge}]]
  set best $direct
  if {abs([lindex $inverted 0] - [lindex $inverted 1]) < abs([lindex $direct 0] - [lindex $direct 1])} {
    set best $inverted
  }
  return [tcl::mathfunc::max {*}$best]
}

set out [open $out_file w]
puts $out [join {record mode corner clock kind pin latency_ns slew_ns} "\t"]

# Report each clock, its limit and every tree pin
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set waveform [$clock waveform]
  set rise_edge [expr {[lindex $waveform 0] * 1e9}]
  set fall_edge [expr {[lindex $waveform 1] * 1e9}]
  set period [get_property $clock period]
  set sources [join [lmap pin [get_property $clock sources] {get_full_name $pin}] ","]
  puts $out [join [list clock $mode $corner $clock_name $period $sources] "\t"]
  foreach limit $clock_slew_limits {
    if {[lindex $limit 0] eq $clock_name} {
      puts $out [join [list limit $mode $corner $clock_name [lindex $limit 1]] "\t"]
    }
  }
  set count 0
  foreach row [walk_clock $clock] {
    lassign $row kind pin
    set latency [pin_latency $pin $rise_edge $fall_edge]
    set slew [get_property $pin slew_max]
    puts $out [join [list pin $mode $corner $clock_name $kind [get_full_name $pin] $latency $slew] "\t"]
    incr count
  }
  puts "clock_report: $clock_name, period $period, $count tree pins"
}

# Find the registers that capture inputs or launch outputs
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $excluded_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set port_pins {}
if {[llength $inputs] > 0} {
  foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $endpoint is_port]} continue
    foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
      if {[get_property $pin is_register_clock]} {
        lappend port_pins [list input $pin]
      }
    }
  }
}
if {[llength $outputs] > 0} {
  foreach start [get_fanin -to $outputs -startpoints_only -flat] {
    if {![get_property $start is_port] && [get_property $start is_register_clock]} {
      lappend port_pins [list output $start]
    }
  }
}
set port_count 0
foreach entry [lsort -unique $port_pins] {
  lassign $entry direction pin
  foreach clock [get_property $pin clocks] {
    puts $out [join [list port $mode $corner [get_name $clock] $direction [get_full_name $pin]] "\t"]
    incr port_count
  }
}
puts "clock_report: $port_count port register clock pins"
puts $out "end"
close $out
puts "clock_report: wrote $out_file"
