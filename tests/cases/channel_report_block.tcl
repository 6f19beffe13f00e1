source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
read_def tests/cases/channel_report_block.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/channel_report.tcl
