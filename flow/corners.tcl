# Pamir-CLU back-end set-up

source flow/settings.tcl
set_thread_count $thread_count

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(FLOW_RESULTS)
set flow_stage $::env(FLOW_STAGE)
set macro_names {1P_512x32 1P_256x64 1P_256x32 2P_512x32}
source flow/reset_report.tcl

# Load tool hooks
# A hook is a proc named hook_STEP in the file of FLOW_HOOKS, and a step without one does nothing.
proc flow_hook {step args} {
  if {[llength [info commands ::hook_$step]]} {
    return [::hook_$step {*}$args]
  }
  return {}
}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Read both corners
define_corners {*}$corner_names
foreach corner $corner_names {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib
  read_liberty -corner $corner $kit/sg13g2_io/lib/sg13g2_io_[dict get $pad_corner $corner].lib
  foreach macro $macro_names {
    read_liberty -corner $corner \
      $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_[dict get $sram_corner $corner].lib
  }
}

# Pick the mode
# A stage times one mode, func unless FLOW_MODE names another, because its constraints replace each other.
if {[info exists ::env(FLOW_MODE)] && $::env(FLOW_MODE) ne ""} {
  set flow_mode $::env(FLOW_MODE)
}

# Open the previous stage
read_db $::env(FLOW_INPUT_DB)
flow_hook setup

# Read the constraints of a mode
# The SDC reads ::clock_tree_built and the mode. A stage behind the tree sets ::clock_tree_built before it
# sources this file, and the tree step reads the SDC again once the tree stands.
proc read_constraints {} {
  global flow_mode
  set ::mode $flow_mode
  set ::env(SIGNOFF_MODE) $flow_mode
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
read_constraints

# Set wire parasitics per corner
# The platform's values are read once for each corner, with the capacitance scaled.
namespace eval corner_rc {
  proc scaled {command args} {
    variable corner
    variable scale
    set index [lsearch -exact $args -capacitance]
    if {$index >= 0} {
      lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $scale}]
    }
    ::$command {*}$args -corner $corner
  }
  proc set_layer_rc {args} { scaled set_layer_rc {*}$args }
  proc set_wire_rc {args} { scaled set_wire_rc {*}$args }
}
foreach corner $corner_names {
  set corner_rc::corner $corner
  set corner_rc::scale [dict get $wire_cap_scale $corner]
  namespace eval corner_rc [list source $platform/setRC.tcl]
}

# Bar pad and special cells from repair
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn*
  sg13g2_einvn* sg13g2_decap_* sg13g2_fill_*}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers

# Save a stage
proc save_stage {stage} {
  global results design_top
  file mkdir $results/$stage
  write_db $results/$stage/$design_top.odb
  write_def $results/$stage/$design_top.def
  write_verilog $results/$stage/$design_top.v
}

# Sum the slack of one corner
# Endpoints under the limit count as failing.
proc slack_summary {corner delay {limit 0}} {
  with_output_to_variable text [list report_checks -path_delay $delay -corner $corner -group_path_count 1 \
    -endpoint_path_count 1 -format end -digits 3]
  set worst inf
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack] && $slack < $worst} {
      set worst $slack
    }
  }
  with_output_to_variable text [list report_checks -path_delay $delay -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $limit -format end -digits 3]
  set total 0.0
  set failing 0
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack] && $slack < $limit} {
      set total [expr {$total + min($slack, 0.0)}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

# Report a stage
proc report_stage {stage} {
  global corner_names
  foreach corner $corner_names {
    foreach {delay check} {max setup min hold} {
      lassign [slack_summary $corner $delay] worst total failing
      puts [format "timing: %s %s %s worst %.3f ns, TNS %.3f ns, %d failing endpoints" $stage $corner $check \
        $worst $total $failing]
    }
  }
  foreach corner $corner_names {
    report_checks -path_delay max -corner $corner -group_path_count 2 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -corner $corner -group_path_count 2 -endpoint_path_count 1 -digits 3
  }
  foreach corner $corner_names {
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators \
      -corner $corner]
    set limits [regexp -all -line {VIOLATED} $text]
    puts "limits: $stage $corner $limits slew, capacitance or fanout violations"
    if {$limits} { puts $text }
  }
  foreach corner $corner_names {
    report_reset_trees $corner
  }
  if {[info exists ::clock_tree_built]} {
    report_clock_latency
    report_clock_skew
  }

  # Report area without fillers
  set block [ord::get_db_block]
  set area 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
    if {[string match sg13g2_fill_* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [expr {double($area) / $dbu / $dbu}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "area: %s %d cells, cell area %.0f um2, macros %.0f um2, utilization %.1f%% of %.0f um2" $stage \
    $cells $area $macro_area [expr {100.0 * ($area + $macro_area) / $core_area}] $core_area]
  report_design_area
}

# Give the cut layers the technology LEF's resistance
# The platform's wire settings, read with the floorplan, write their via estimates into the database's cut
# layers, a tenth of the LEF's values that sign-off extracts with. The extractor reads its via resistance from
# those layers, so each cut layer of the LEF is set back to the LEF's value before any extraction.
proc set_lef_cut_resistance {} {
  global platform
  set lef $platform/lef/sg13g2_tech.lef
  set handle [open $lef]
  set text [read $handle]
  close $handle

  # Read each LAYER block of the LEF
  set tech [[ord::get_db] getTech]
  set layer ""
  set cut 0
  set count 0
  foreach line [split $text "\n"] {
    regsub {#.*} $line "" line
    if {$layer eq "" && [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
      set ohms ""
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      if {$cut && $ohms ne ""} {
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
          error "extract: cut layer $layer of $lef is not in the database"
        }
        puts [format "extract: %s %.3f ohm a cut from the LEF, %.3f before" $layer $ohms \
          [$tech_layer getResistance]]
        $tech_layer setResistance $ohms
        incr count
      }
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      set ohms $value
    }
  }
  if {!$count} {
    error "extract: no cut layer with a resistance in $lef"
  }
}

# Extract the routed wires for both corners
# Each corner reads a copy of the nominal SPEF whose capacitance unit carries that corner's scale. The outer
# pins of the pads and bond pads come off their nets while the wires are extracted, because the extractor
# counts their metal on all six layers as up to 1.6 pF on a port net, where sign-off counts none.
proc extract_corners {folder} {
  global corner_names wire_cap_scale extraction_rules design_top pad_pin_masters
  file mkdir $folder
  set_lef_cut_resistance
  set bond_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pad_pin_masters [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] eq "pad" && $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend bond_pins $iterm $net
        $iterm disconnect
      }
    }
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/$extraction_rules {*}[flow_hook extract_options]
  foreach {iterm net} $bond_pins {
    $iterm connect $net
  }
  write_spef $folder/$design_top.spef
  set handle [open $folder/$design_top.spef]
  set text [read $handle]
  close $handle
  foreach corner $corner_names {
    set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $wire_cap_scale $corner] PF"]
    set handle [open $folder/${design_top}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $folder/${design_top}_$corner.spef
  }
}

# Count the DRC markers of the routed design
# The count is left to a hook, and a flow without one reports the check as not run.
proc count_markers {report} {
  set markers [flow_hook drc_check $report]
  if {$markers eq ""} {
    return "unchecked"
  }
  return $markers
}
