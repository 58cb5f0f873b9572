# Used spare flops stitched into the chains

source flow/setup.tcl
source eco/settings.tcl

set block [ord::get_db_block]
set out_dir $::env(STITCH_OUT)
file mkdir $out_dir

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Read the list of used spares
set used_flops {}
set handle [open $::env(SPARES_USED)]
foreach line [split [read $handle] "\n"] {
  set name [lindex [regexp -inline -all {\S+} [regsub {#.*} $line {}]] 0]
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "stitch_spares: $name is not in the layout"
  }
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend used_flops $inst
  }
}
close $handle
puts "stitch_spares: [llength $used_flops] used spare flops"

# Read the chains of the start layout
set chains {}
set handle [open $::env(STITCH_CHAINS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) (\d+) (\S+) (\S+)} $line -> index length scan_in scan_out]} {
    lappend chains [list $index $scan_in $scan_out]
    set chain_entries($index) {}
  } elseif {[regexp {^  (\S+) (\S+)$} $line -> kind name]} {
    lappend chain_entries($index) [list $kind $name]
  }
}
close $handle

# Stitch each flop between the two neighbouring clk_core flops nearest to it
# The flop's data input is joined to its own output, so that it holds its bit outside shift.
foreach flop $used_flops {
  lassign [cell_center $flop] x y
  set best {}
  foreach chain $chains {
    set index [lindex $chain 0]
    set entries $chain_entries($index)
    for {set position 0} {$position < [llength $entries] - 1} {incr position} {
      lassign [lindex $entries $position] kind name
      lassign [lindex $entries [expr {$position + 1}]] next_kind next_name
      if {$kind ne $eco_scan_clock || $next_kind ne $eco_scan_clock} continue
      lassign [cell_center [$block findInst $name]] ax ay
      lassign [cell_center [$block findInst $next_name]] bx by
      set span [expr {abs(($ax + $bx) / 2.0 - $x) + abs(($ay + $by) / 2.0 - $y)}]
      if {$best eq "" || $span < [lindex $best 0]} {
        set best [list $span $index $position]
      }
    }
  }
  lassign $best span index position
  set entries $chain_entries($index)
  set before [$block findInst [lindex [lindex $entries $position] 1]]
  set after [$block findInst [lindex [lindex $entries [expr {$position + 1}]] 1]]
  set link_net [[$after findITerm SCD] getNet]
  set enable_net [[$before findITerm SCE] getNet]
  set output_net [odb::dbNet_create $block [$flop getName]_scan_q]

  # Release the held nets for the rewiring, and hold them again
  $flop setDoNotTouch 0
  set held {}
  foreach net [list [[$flop findITerm D] getNet] $link_net $enable_net] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  foreach pin {D SCD SCE Q} net [list $output_net $link_net $enable_net $output_net] {
    [$flop findITerm $pin] disconnect
    [$flop findITerm $pin] connect $net
  }
  [$after findITerm SCD] disconnect
  [$after findITerm SCD] connect $output_net
  foreach net $held {
    $net setDoNotTouch 1
  }
  set chain_entries($index) [linsert $entries [expr {$position + 1}] [list $eco_scan_clock [$flop getName]]]
  puts [format "stitch_spares: %s in chain %d between %s and %s, %.0f um off the link" [$flop getName] $index \
    [$before getName] [$after getName] [expr {$span / [$block getDbUnitsPerMicron]}]]
}

# Write the chains, the database, the DEF and the netlist
set record [open $out_dir/$design_top.chains w]
foreach chain $chains {
  lassign $chain index scan_in scan_out
  set flops [llength [lsearch -all -not -index 0 $chain_entries($index) latch]]
  puts $record "chain $index $flops $scan_in $scan_out"
  foreach entry $chain_entries($index) {
    puts $record "  [join $entry { }]"
  }
}
close $record
write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
puts "stitch_spares: wrote $out_dir"
