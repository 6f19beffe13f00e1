# Heat map of OpenROAD's global route of a stage's DEF, with the flow router's
# overflow gcells from its congestion report as markers.
if {[catch {
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(IMAGE_CSV)

# The router writes no congestion report when no gcell edge overflows.
if {[file exists $::env(IMAGE_MARKERS)]} {
  set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] "Overflow" $::env(IMAGE_MARKERS)]
  puts "overflow markers: [$category getMarkerCount]"
} else {
  set category ""
  puts "overflow markers: 0, no congestion report"
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
if {$category ne ""} {
  gui::select_marker_category $category
}
set die [$block getDieArea]
save_image -width 900 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] $::env(IMAGE_PNG)
} message]} {
  puts "ERROR: $message"
  exit 1
}
exit
