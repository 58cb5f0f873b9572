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
gui::show "select -type Inst -name ${spare_prefix}* -highlight 2
  save_image -area {$area} -width $width $image" false
if {![file exists $image]} {
  error "picture: no image written to $image"
}
puts "picture: $image with the spare groups highlighted"
