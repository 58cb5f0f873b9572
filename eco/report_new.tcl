# Pamir-CLU ECO: worst paths through the new cells
# The new cells are those that the start database does not hold: the patch's logic and flops, and the repair's
# buffers. For each corner the worst setup and hold path through an output pin of any of them is reported, on
# the wires that the final stage has just extracted. The patch stage writes the start cells' names.

proc report_new_paths {start_file} {
  global corner_names
  if {![file exists $start_file]} {
    puts "Error: eco: no list of start cells at $start_file"
    exit 1
  }
  set start_names [dict create]
  set file [open $start_file]
  foreach name [split [read $file] "\n"] {
    if {$name ne ""} {
      dict set start_names $name 1
    }
  }
  close $file

  set new_pins {}
  set new_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_names $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} continue
    incr new_cells
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend new_pins [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set new_pins [concat {*}$new_pins]
  if {$new_cells == 0 || [llength $new_pins] == 0} {
    puts "Error: eco: found no new cell outside $start_file"
    exit 1
  }
  puts "eco: $new_cells new cells with [llength $new_pins] output pins"

  foreach corner $corner_names {
    foreach {delay check} {max setup min hold} {
      set ends [find_timing_paths -path_delay $delay -corner $corner -through $new_pins -group_path_count 1 \
        -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        puts "Error: eco: no $check path through the new cells at $corner"
        exit 1
      }
      set end [lindex $ends 0]
      set path [$end path]
      puts [format "eco: new-cell path %s %s worst %.3f ns, from %s to %s" $corner $check [expr {[$end slack] * 1e9}] \
        [get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]]
      report_checks -path_delay $delay -corner $corner -through $new_pins -group_path_count 1 -digits 3
    }
  }
}

report_new_paths $::env(ECO_PATCH_DIR)/start_cells.txt
