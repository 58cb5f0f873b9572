# Reset tree report

# Report each reset tree's depth, and the arrival and slack at the reset pins
# Depth counts the tree's buffers from the synchronizer to a register, the release delay not among them. Arrival
# is taken at the registers' reset pins from the clock source, so it holds the synchronizer's own clock insertion.
proc report_reset_trees {{corner ""}} {
  global reset_tree_roots
  set block [ord::get_db_block]
  set corner_args [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach {reset_domain reset_pattern} $reset_tree_roots {
    set driver NULL
    foreach inst [$block getInsts] {
      if {[string match $reset_pattern [$inst getName]]} {
        set driver $inst
        break
      }
    }
    if {$driver eq "NULL"} {
      error "reset_tree: no register matches $reset_pattern"
    }
    set depths {}
    set frontier [list [list $driver 0]]
    while {[llength $frontier]} {
      set next {}
      foreach item $frontier {
        lassign $item inst level
        foreach out [$inst getITerms] {
          if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
          foreach load [[$out getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set cell [$load getInst]
            if {[string match u_reset_tree_* [$cell getName]]} {
              lappend next [list $cell [expr {$level + 1}]]
            } elseif {[string match u_reset_release_* [$cell getName]]} {
              lappend next [list $cell $level]
            } else {
              dict incr depths $level
            }
          }
        }
      }
      set frontier $next
    }
    puts "reset_tree: $reset_domain loads by buffers from the synchronizer: $depths"

    # Report the domain's worst recovery and removal
    foreach delay {max min} {
      with_output_to_variable text [list report_checks -path_delay $delay {*}$corner_args -path_group asynchronous \
        -from [get_cells [$driver getName]] -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3]
      set worst inf
      foreach line [split $text "\n"] {
        if {[regexp {(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack] && $slack < $worst} {
          set worst $slack
        }
      }
      set check [expr {$delay eq "max" ? "recovery" : "removal"}]
      puts [format "reset_tree: %s %s%s worst slack %s ns" $reset_domain $check \
        [expr {$corner eq "" ? "" : " $corner"}] $worst]
    }
  }
  foreach delay {max min} {
    with_output_to_variable text [list report_checks -path_delay $delay {*}$corner_args -path_group asynchronous \
      -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3]
    set arrivals {}
    set worst inf
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
        lappend arrivals $arrival
        if {$slack < $worst} { set worst $slack }
      }
    }
    set arrivals [lsort -real $arrivals]
    set check [expr {$delay eq "max" ? "recovery" : "removal"}]
    puts [format "reset_tree: %s%s worst slack %s ns on %d reset pins, arrival %s to %s ns" $check [expr {$corner eq "" ? "" : " $corner"}] $worst \
      [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
  }
}
