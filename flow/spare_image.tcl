# In the GUI a script error leaves the session open and the exit status is
# lost, so an error ends the session here before any picture is written, and
# the make rule judges the run by the picture.
if {[catch {
source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
set stage [expr {[info exists ::env(FLOW_IMAGE_STAGE)] ? $::env(FLOW_IMAGE_STAGE) : "9_route"}]
read_def $build_dir/$stage.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SPARE CELLS
# Spares that a metal-only patch has used, when it lists them, stand out in a colour of their own.
set used {}
if {[info exists ::env(FLOW_IMAGE_USED)]} {
  set handle [open $::env(FLOW_IMAGE_USED)]
  set used [split [string trim [read $handle]] \n]
  close $handle
}
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    gui::highlight_inst $name [expr {$name in $used ? 4 : 1}]
    incr spares
  }
}
if {!$spares} {
  error "no spare cells in $build_dir/$stage.def"
}
puts "$spares spare cells highlighted"

# PICTURE
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
save_image -width 1600 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {double($value) / $dbu}}] $build_dir/${stage}_spares.png
} message]} {
  puts "ERROR: $message"
  exit 1
}
exit
