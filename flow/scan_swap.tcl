# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable behind its pad
set scan_enable_net [[[$block findInst u_pad_$scan_enable_port] findITerm p2c] getNet]
if {$scan_enable_net eq "NULL"} {
  error "scan_swap: u_pad_$scan_enable_port drives no net"
}

# Collect the synchronizer flops that stay plain
# A reset synchronizer is known by its rst_sync_n register, wherever it is instantiated.
set keep_prefixes {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.rst_sync_n(\$.*)?$} [$inst getName] -> prefix]} {
    lappend keep_prefixes $prefix
  }
}

proc keeps_plain {name} {
  global keep_prefixes scan_keep_patterns
  foreach pattern $scan_keep_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  foreach prefix $keep_prefixes {
    if {[string first "$prefix." $name] == 0} { return 1 }
  }
  return 0
}

# Swap each plain flop for its scan twin
# The data input SCD is tied to the flop's own output until the chains are stitched.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_map $master_name]} continue
  set name [$inst getName]
  if {[keeps_plain $name]} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_map $master_name]] $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  foreach pin {Q Q_N D} {
    if {[dict exists $connections $pin]} {
      [$scan_inst findITerm SCD] connect [dict get $connections $pin]
      break
    }
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept kept plain in [llength $keep_prefixes] reset synchronizers"
