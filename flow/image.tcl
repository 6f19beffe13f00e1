source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
set stage [expr {[info exists ::env(FLOW_IMAGE_STAGE)] ? $::env(FLOW_IMAGE_STAGE) : "6_resize"}]
read_def $build_dir/$stage.def

gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 $build_dir/$stage.png
