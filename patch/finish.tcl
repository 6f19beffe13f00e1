source [file join [file dirname [info script]] .. flow common.tcl]

# The patched DEF as the database and netlist of the set, on its own kit
if {[info exists ::env(ECO_KIT)] && $::env(ECO_KIT) ne ""} {
  set tech_lef $::env(ECO_KIT)/sg13g2_tech.lef
}
set build_dir $::env(PATCH_DIR)
read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $build_dir/patched.def
write_db $build_dir/patched.db
write_verilog $build_dir/patched.v
