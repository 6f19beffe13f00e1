set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source $settings
set def_file $::env(CHECK_DEF)

proc fail {message} {
  puts "FAIL hold buffers: $message"
  exit 1
}

if {![file isfile $def_file]} {
  fail "$def_file is missing"
}
read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TREE
# Hold is repaired once the tree is built, so a layout whose registers still hang on a clock port
# has no hold figure yet.
set hold_limit_percent 8.0
set registers 0
set on_port 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  incr registers
  if {[llength [[$clock getNet] getBTerms]]} {
    incr on_port
  }
}
if {$registers == 0} {
  fail "$def_file has no clocked cells"
}
if {$on_port > 0.05 * $registers} {
  fail "$on_port of $registers clocked cells hang on a clock port in $def_file, so the tree and hold repair have not run"
}

# AREAS
# Repair names every buffer it inserts for hold holdN. Cells without signal pins (fill, decap,
# taps) are no logic and stay out of the cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%d hold buffers, %.0f um2, %.2f%% of %.0f um2 of standard cells (limit %.0f%%) in %s" \
  $hold_count $hold_area $share $cell_area $hold_limit_percent [file tail $def_file]]
if {$share >= $hold_limit_percent} {
  fail $figure
}
puts "PASS hold buffers: $figure"
