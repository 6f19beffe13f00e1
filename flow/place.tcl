source [file join [file dirname [info script]] common.tcl]

open_stage 3_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# GLOBAL PLACEMENT
# Placement keeps the synthesized netlist, so the region report below reads
# the density at synthesis and repair comes after the scan stitch.
global_placement -timing_driven -density $place_density -random_seed $place_seed \
  -keep_resize_below_overflow 0
estimate_parasitics -placement
timing_summary "global placement, before repair"

# REGION DENSITY
# Regions follow the macro columns: the pin channels between macros, the
# central channel between the columns, the outer margins and the north band.
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set middle [expr {($core_x0 + $core_x1) / 2}]

set columns {west {} east {}}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set side [expr {[$box xMin] < $middle ? "west" : "east"}]
  dict lappend columns $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}

set regions {}
set band_y0 0
foreach side {west east} {
  set macros [lsort -integer -index 1 [dict get $columns $side]]
  set column_x0 [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 0}]]
  set column_x1 [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 2}]]
  set column_y1 [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
  set band_y0 [expr {max($band_y0, $column_y1)}]
  dict set columns $side [list $column_x0 $column_x1]
  for {set index 1} {$index < [llength $macros]} {incr index} {
    set below [lindex $macros [expr {$index - 1}]]
    set above [lindex $macros $index]
    if {[lindex $above 1] - [lindex $below 3] < $halo_pinless * $dbu * 1.5} continue
    regsub {[./]u_macro$} [string map {\\ ""} [lindex $below 4]] "" name
    lappend regions "$side channel above $name" \
      [list $column_x0 [lindex $below 3] $column_x1 [lindex $above 1]]
  }
}
lassign [dict get $columns west] west_x0 west_x1
lassign [dict get $columns east] east_x0 east_x1
lappend regions "north band" [list $core_x0 $band_y0 $core_x1 $core_y1]
lappend regions "central channel" [list $west_x1 $core_y0 $east_x0 $band_y0]
lappend regions "west margin" [list $core_x0 $core_y0 $west_x0 $band_y0]
lappend regions "east margin" [list $east_x1 $core_y0 $core_x1 $band_y0]

# Free area is the rows inside a region, so macros, halos and blockages
# count as full.
proc overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  set width [expr {min($bx1, $x1) - max($bx0, $x0)}]
  set height [expr {min($by1, $y1) - max($by0, $y0)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A scan flop counts at the area of the flop it replaced, so that the limit
# applies to the density at synthesis.
set db [ord::get_db]
set synthesis_area {}
foreach pair $scan_map {
  lassign $pair plain scan
  set master [$db findMaster $plain]
  dict set synthesis_area $scan [expr {double([$master getWidth]) * [$master getHeight]}]
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set synthesis $area
  if {[dict exists $synthesis_area [$master getName]]} {
    set synthesis [dict get $synthesis_area [$master getName]]
  }
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $area $synthesis]
}

set report [open $build_dir/region_density.rpt w]
puts $report [format "%-34s %10s %10s %10s %10s" region "rows um2" "cells um2" synthesis "with scan"]
set worst 0.0
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set free 0.0
  foreach row $row_boxes {
    lassign $row rx0 ry0 rx1 ry1
    set clipped [list [expr {max($rx0, $x0)}] [expr {max($ry0, $y0)}] [expr {min($rx1, $x1)}] [expr {min($ry1, $y1)}]]
    set free [expr {$free + [overlap $row $x0 $y0 $x1 $y1]}]
    foreach shape $blocked {
      set free [expr {$free - [overlap $shape {*}$clipped]}]
    }
  }
  set used 0.0
  set synthesis 0.0
  foreach cell $cells {
    lassign $cell x y area synthesis_cell
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used [expr {$used + $area}]
      set synthesis [expr {$synthesis + $synthesis_cell}]
    }
  }
  set density [expr {$free > 0 ? $synthesis / $free : 0.0}]
  set scan_density [expr {$free > 0 ? $used / $free : 0.0}]
  set worst [expr {max($worst, $density)}]
  set flag [expr {$density > $region_density_limit ? "over" : ""}]
  puts $report [format "%-34s %10.0f %10.0f %9.1f%% %9.1f%% %s" $name [expr {$free / $dbu / $dbu}] \
    [expr {$used / $dbu / $dbu}] [expr {100 * $density}] [expr {100 * $scan_density}] $flag]
}
puts $report [format "limit %.0f%% at synthesis, worst region %.1f%%" [expr {100 * $region_density_limit}] [expr {100 * $worst}]]
close $report
puts [read [open $build_dir/region_density.rpt]]

# LEGALIZATION
# Cells are legalized before stitching, so that an illegal macro or an
# overfull region stops the flow here.
detailed_placement
check_placement -verbose

save_stage 4_place
