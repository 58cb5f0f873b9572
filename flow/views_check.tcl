# Pamir-CLU view read-back

source flow/settings.tcl
set_thread_count $thread_count

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
# The cells are timed with the platform's copy of the cell Liberty (0.1.3), the one that sign-off reads
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set views $::env(VIEW_DIR)
set work $::env(VIEW_CHECK_DIR)
set part $::env(VIEW_CHECK_PART)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set label "$part $mode $corner"
set macro_names {1P_512x32 1P_256x64 1P_256x32 2P_512x32}
set corner_libs {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_lib pad_lib sram_lib
file mkdir $work

set failures 0
proc verdict {name ok text} {
  puts [format "views-check: %-24s %-5s %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts "views-check: $::label done, $::failures failed"
  exit [expr {$::failures > 0}]
}

proc read_view {command file} {
  if {![file exists $file]} {
    verdict "read [file tail $file]" 0 "missing"
    finish
  }
  if {[catch {$command $file} message]} {
    verdict "read [file tail $file]" 0 $message
    finish
  }
  verdict "read [file tail $file]" 1 ""
}

proc bits {names} {
  lsort -dictionary $names
}

# Port list of the final netlist
# The header of the netlist is read as text, so that the abstract and the model are compared with the ports that
# the block really has, and a board top can be written from the same declarations.
proc netlist_ports {netlist} {
  set file [open $netlist]
  set declarations {}
  set ports {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> \
          direction range msb lsb name]} {
      lappend declarations [list $direction $range $name]
      if {$range eq ""} {
        lappend ports $name
      } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend ports "$name\[$bit\]"
        }
      }
    } elseif {[llength $declarations] && ![regexp {^\s*(input|output|inout|wire|$)} $line]} {
      break
    }
  }
  close $file
  return [list $declarations $ports]
}

lassign [netlist_ports $views/$design_top.v] declarations netlist_ports
verdict "netlist ports" [expr {[llength $netlist_ports] > 0}] "[llength $netlist_ports] signal ports in $design_top.v"

if {$part eq "model"} {

  # Read the abstract and the corner's model
  read_view read_lef $platform_lef/sg13g2_tech.lef
  read_view read_lef $views/$design_top.lef
  read_view read_liberty $views/${design_top}_$corner.lib

  # Check the abstract
  set master [[ord::get_db] findMaster $design_top]
  if {$master eq "NULL"} {
    verdict "abstract macro" 0 "no macro $design_top in $design_top.lef"
    finish
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  verdict "abstract size" [expr {[$master getType] eq "BLOCK" && $width == $die_size && $height == $die_size}] \
    "[$master getType], $width um x $height um"
  set lef_signals {}
  set lef_supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend lef_supplies [$mterm getName]
    } else {
      lappend lef_signals [$mterm getName]
    }
  }
  set missing [lmap port $netlist_ports { if {$port in $lef_signals} continue; set port }]
  set extra [lmap pin $lef_signals { if {$pin in $netlist_ports} continue; set pin }]
  verdict "abstract pins" [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "[llength $lef_signals] signal pins, supplies [bits $lef_supplies]; missing {$missing} extra {$extra}"

  # Check the model's pins
  set cell [get_lib_cells */$design_top]
  set buses [lmap declaration $declarations { if {[lindex $declaration 1] eq ""} continue; lindex $declaration 2 }]
  set model_pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    if {$name ni $buses} {
      lappend model_pins $name
    }
  }
  set missing [lmap port $netlist_ports { if {$port in $model_pins} continue; set port }]
  set extra [lmap pin $model_pins { if {$pin in $netlist_ports || $pin in $lef_supplies} continue; set pin }]
  verdict "model pins" [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "[llength $model_pins] pins; missing {$missing} extra {$extra}"

  # Count the model's arcs
  set roles {}
  set liberty_cell [sta::find_liberty_cell $design_top]
  foreach arcs [$liberty_cell timing_arc_sets] {
    dict incr roles [$arcs role]
  }
  set checks [expr {[dict exists $roles setup] && [dict exists $roles hold] && [dict exists $roles "Reg Clk to Q"]}]
  verdict "model arcs" $checks [join [lmap {role count} $roles { string cat "$role $count" }] ", "]

  # Write a board top round the block
  set board $work/board_$corner.v
  set file [open $board w]
  puts $file "module ${design_top}_board ([join [lmap declaration $declarations { lindex $declaration 2 }] {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $file "  $direction $range$name;"
  }
  puts $file "  $design_top u_chip ([join [lmap declaration $declarations { format .%s(%s) [lindex $declaration 2] \
    [lindex $declaration 2] }] {, }]);"
  puts $file "endmodule"
  close $file

  # Link the board top on the abstract and the model
  read_view read_verilog $board
  if {[catch {link_design ${design_top}_board} message]} {
    verdict "link board" 0 $message
    finish
  }
  set chip [[ord::get_db_block] findInst u_chip]
  set unbound [lmap iterm [$chip getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
    $iterm getName
  }]
  verdict "link board" [expr {[llength $unbound] == 0 && [[$chip getMaster] getName] eq $design_top}] \
    "u_chip of [[$chip getMaster] getName], unconnected {$unbound}"

  # Time the board top with the block's func constraints
  # Every constraint of the hand-off SDC names a port, and the board top has the same ports, so the model is timed
  # as the block was. The SDC drives the inputs from sg13g2_buf_4, so the cells are read too.
  read_view read_liberty $cell_libs/sg13g2_stdcell_$cell_lib.lib
  read_view read_sdc $views/${design_top}_func.sdc
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  report_checks -path_delay min_max -group_path_count 5 -digits 4 > $work/model_$corner.rpt
  verdict "model timing" [expr {$setup > -1e6 && $setup < 1e6 && $hold > -1e6 && $hold < 1e6}] \
    [format "port paths: setup %+.3f ns, hold %+.3f ns" $setup $hold]
  finish
}

# Read the corner's libraries
read_view read_liberty $cell_libs/sg13g2_stdcell_$cell_lib.lib
read_view read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_lib.lib
foreach macro $macro_names {
  read_view read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_$sram_lib.lib
}

# Link the final netlist
# The pad ring's corner, filler and bond pad cells have no timing view and become empty boxes, which is
# expected. Any other cell without a view is a link error.
read_view read_verilog $views/$design_top.v
if {[catch {link_design $design_top} message]} {
  verdict "link" 0 $message
  finish
}
set boxes {}
foreach instance [sta::network_leaf_instances] {
  set master [[$instance cell] name]
  if {[[$instance cell] liberty_cell] eq "NULL" && ![regexp {^(bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+)$} $master]} {
    dict incr boxes $master
  }
}
verdict "link" [expr {[dict size $boxes] == 0}] "[llength [sta::network_leaf_instances]] instances, no view: {$boxes}"

# Read the mode's constraints and the corner's wires
# The analysis follows sign-off: on-chip variation, recovery and removal checks, and clock-gating checks.
read_view read_sdc $views/${design_top}_$mode.sdc
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
verdict "clocks" [expr {$clocks eq {clk_core clk_fe}}] "$clocks"
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set spef [expr {$corner eq "typ" ? "$design_top.spef" : "${design_top}_$corner.spef"}]
read_view read_spef $views/$spef

# Check the annotation
# Sign-off's wires leave out the port nets, which are then timed on their pin loads alone, as sign-off times
# them. Their drivers are the input ports and the outer pins of the output pads, and they are counted apart,
# as are the spare cells' open outputs. Other drivers with no wire are allowed up to VIEW_UNANNOTATED_MAX.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text -> \
        unannotated listed partial]} {
  verdict "annotation" 0 "report_parasitic_annotation not understood"
  finish
}
set port_open 0
foreach driver [split [string trim $listed] "\n"] {
  set driver [string trim $driver]
  if {$driver in $netlist_ports} {
    incr port_open
  } elseif {[regexp {^(.*)/pad$} $driver -> instance]} {
    set pad [sta::find_instance $instance]
    if {$pad ne "NULL" && [regexp $pad_pin_masters [[$pad cell] name]]} {
      incr port_open
    }
  }
}
set spare_open 0
foreach pin [get_pins -quiet -of_objects [get_cells -quiet spare_*] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] <= 1} { incr spare_open }
}
set unannotated_max $::env(VIEW_UNANNOTATED_MAX)
set other [expr {$unannotated - $spare_open - $port_open}]
verdict "annotation" [expr {$other <= $unannotated_max && $port_open + $partial <= [llength $netlist_ports]}] \
  "$other unannotated drivers (at most $unannotated_max), $port_open port nets without wire, $spare_open open\
  spare outputs, $partial partly annotated port nets"

# Compare the worst slack with sign-off's
# report.json names each figure by mode and the kit's corner name, such as setup_slack_func_slow_1p08V_125C_ns.
set file [open $::env(SIGNOFF_REPORT)]
set report [read $file]
close $file
foreach {side delay tolerance} [list setup max $::env(VIEW_SETUP_TOLERANCE) hold min $::env(VIEW_HOLD_TOLERANCE)] {
  set slack [expr {[sta::worst_slack_cmd $delay] * 1e9}]
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -digits 4 \
    > $work/${mode}_${corner}_$side.rpt
  if {![regexp "\"${side}_slack_${mode}_${cell_lib}_ns\":\\s*(-?\[0-9.eE+-\]+)" $report -> signoff]} {
    verdict "$side slack" 0 "[format %+.3f $slack] ns, no sign-off figure in $::env(SIGNOFF_REPORT)"
    continue
  }
  set difference [expr {$slack - $signoff}]
  verdict "$side slack" [expr {abs($difference) <= $tolerance}] \
    [format "%+.3f ns, sign-off %+.3f ns, difference %+.3f ns (tolerance %.3f)" $slack $signoff $difference $tolerance]
}

# Report the port paths for the model comparison
if {$mode eq "func"} {
  with_output_to_variable text {report_checks -path_delay max -from [all_inputs] -format end -digits 4}
  with_output_to_variable text_out {report_checks -path_delay max -to [all_outputs] -format end -digits 4}
  set port_slacks {}
  foreach line [split "$text\n$text_out" "\n"] {
    if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend port_slacks $slack
    }
  }
  if {[llength $port_slacks]} {
    puts [format "views-check: netlist port paths: setup %+.3f ns" [tcl::mathfunc::min {*}$port_slacks]]
  }
}

finish
