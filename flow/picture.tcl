# Layout picture

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set results $::env(FLOW_RESULTS)
set stage place
if {[info exists ::env(FLOW_PICTURE_STAGE)]} {
  set stage $::env(FLOW_PICTURE_STAGE)
}

# Read the views and the layout
read_lef $platform_lef/sg13g2_tech.lef
read_lef $platform_lef/sg13g2_stdcell.lef
read_lef $platform_lef/sg13g2_io.lef
read_lef $platform_lef/bondpad_70x70.lef
foreach macro {1P_512x32 1P_256x64 1P_256x32 2P_512x32} {
  set lef $platform_lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
  if {![file exists $lef]} {
    set lef $kit/sg13g2_sram/lef/RM_IHPSG13_${macro}_c2_bm_bist.lef
  }
  read_lef $lef
}
read_def $results/$stage/pamir_clu.def

# Draw the whole die with the spare groups highlighted
# A highlight needs the layout viewer, so the image is drawn in it, shown off screen, and checked afterwards.
source flow/settings.tcl
set width 2000
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
  set width $::env(FLOW_PICTURE_WIDTH)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set image $results/$stage/pamir_clu.png
file delete $image
set selections "select -type Inst -name ${spare_prefix}* -highlight 2"

# Mark the spares taken into use and their new nets
# FLOW_PICTURE_USED names the list of used spares. Their new nets are those of the cells' own outputs.
set marked {}
set box {}
if {[info exists ::env(FLOW_PICTURE_USED)]} {
  set handle [open $::env(FLOW_PICTURE_USED)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
      error "picture: used spare [lindex $line 0] not in the layout"
    }
    lappend marked [$inst getName]
    set bbox [$inst getBBox]
    set corners [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {expr {double($value) / $dbu}}]
    if {$box eq ""} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
    append selections "\n  select -type Inst -name [$inst getName] -highlight 0"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        append selections "\n  select -type Net -name [[$iterm getNet] getName] -highlight 0"
      }
    }
  }
  close $handle
}
# Draw the used spares' area beside the whole die
# The close-up leaves out the layers and the fill, so that the marked cells and their new nets stand out.
set saves "save_image -area {$area} -width $width $image"
set close_up [file rootname $image]_used.png
file delete $close_up
if {$box ne ""} {
  set margin 40.0
  set close_area [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
    [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]
  append saves "\n  gui::set_display_controls {Layers/*} visible false"
  append saves "\n  gui::set_display_controls {Instances/Physical/*} visible false"
  append saves "\n  save_image -area {$close_area} -width $width $close_up"
}
gui::show "$selections
  $saves" false
if {![file exists $image]} {
  error "picture: no image written to $image"
}
if {$box ne "" && ![file exists $close_up]} {
  error "picture: no image written to $close_up"
}
puts "picture: $image with the spare groups highlighted and [llength $marked] used spares marked"
