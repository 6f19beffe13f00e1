source [file join [file dirname [info script]] common.tcl]

# NETLIST AND CONSTRAINTS
read_kit
read_verilog $netlist
link_design $top
read_constraints
source $layer_rc_script
set_dont_use $dont_use_cells

# Inputs may be bounded by set_max_delay alone (the resets), so the check for
# missing port delays is left to the unconstrained endpoints.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks -clock_gating
set setup_report [sta::redirect_string_end]
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "the constraints leave endpoints, ports or clocks unchecked"
}

# CORE SIZE
set block [ord::get_db_block]
foreach entry [concat $macro_west $macro_east] {
  if {[$block findInst [lindex $entry 0]] eq "NULL"} {
    error "macro [lindex $entry 0] is not in the netlist"
  }
}
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Margins are whole sites and rows, so the die starts at the origin and the
# rows and tracks stay in step.
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
if {abs([lindex $die 2] - $die_width) > 0.001 || abs([lindex $die 3] - $die_height) > 0.001} {
  error "the die comes out at [lindex $die 2] x [lindex $die 3] um, not the frozen $die_width x $die_height um"
}
initialize_floorplan -site $site \
  -die_area $die \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# Signal tracks follow the cell grid, 0.48 um across and 0.42 um up, on every
# layer, so that pins of the cells sit on tracks in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Stack one column from the south core edge up to the north band. Two facing
# edges without pins are held one halo apart, and the rest of the height is
# shared out equally between the pin channels.
proc place_column {column side} {
  global block dbu core_x0 core_y0 core_x1 core_y1 north_band outer_margin halo_pinless
  set macros {}
  set stack 0.0
  set channels 0
  set previous ""
  foreach entry $column {
    lassign $entry name orient
    set master [[$block findInst $name] getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$previous ne ""} {
      if {$previous eq "R0" && $orient eq "MX"} {
        set stack [expr {$stack + $halo_pinless}]
      } else {
        incr channels
      }
    }
    set stack [expr {$stack + $height}]
    lappend macros [list $name $orient $width $height]
    set previous $orient
  }
  set free [expr {$core_y1 - $north_band - $core_y0 - $stack}]
  if {$free < 0 || $channels == 0} {
    error "the $side column does not fit under the north band"
  }
  set channel [expr {$free / $channels}]

  set y $core_y0
  set previous ""
  foreach macro $macros {
    lassign $macro name orient width height
    if {$previous ne ""} {
      if {$previous eq "R0" && $orient eq "MX"} {
        set y [expr {$y + $halo_pinless}]
      } else {
        set y [expr {$y + $channel}]
      }
    }
    if {$side eq "west"} {
      set x [expr {$core_x0 + $outer_margin}]
    } else {
      set x [expr {$core_x1 - $outer_margin - $width}]
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set y [expr {$y + $height}]
    set previous $orient
  }
  puts [format "%s column: pin channels of %.1f um" $side $channel]
}

proc column_width {column} {
  global block dbu
  tcl::mathfunc::max {*}[lmap entry $column {
    expr {double([[[$block findInst [lindex $entry 0]] getMaster] getWidth]) / $dbu}
  }]
}
set central [expr {$core_x1 - $core_x0 - 2 * $outer_margin - [column_width $macro_west] - [column_width $macro_east]}]
puts [format "central channel %.1f um" $central]
if {$central < 2 * $halo_pinless} {
  error "the core is too narrow for two macro columns"
}

place_column $macro_west west
place_column $macro_east east
foreach inst [macro_insts] {
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows are cut to the full halo on the short edges and to the pin-edge
# keep-out on the long ones. A placement blockage widens the keep-out on the
# long edge without pins.
cut_rows -halo_width_x $halo_pinless -halo_width_y $halo_pin
set halo [expr {int(round($halo_pinless * $dbu))}]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y0 [$box yMax]
    set y1 [expr {$y0 + $halo}]
  } else {
    set y1 [$box yMin]
    set y0 [expr {$y1 - $halo}]
  }
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# The outer margin beside each macro, and one halo above and below it, is
# kept free of cells. Metal1 to Metal4 are blocked over the macros and Metal5
# runs east to west, so the margin is the only vertical passage past a macro
# row, and lane control placed there or at its mouths overflowed it beside
# the accumulator row.
set margins {}
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
  set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
  if {[$box xMin] - [$core xMin] < [$core xMax] - [$box xMax]} {
    set margin [list [$core xMin] $y0 [$box xMin] $y1]
  } else {
    set margin [list [$box xMax] $y0 [$core xMax] $y1]
  }
  odb::dbBlockage_create $block {*}$margin
  lappend margins $margin
}

# A row that reaches into a margin blockage can hold no cell there, but its
# rail would take a via stack at every strap that crosses it, and those stacks
# close the vertical tracks under the strap on Metal2 to Metal4.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach margin $margins {
    lassign $margin x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# PINS
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {[llength $ports] == 0} {
      error "no port matches $pattern"
    }
    set bits [lsort -dictionary -decreasing [lmap port $ports {get_full_name $port}]]
    lappend names {*}$bits
  }
  return $names
}

# Spread a group of pins over a stretch of one edge, in the order given.
proc place_pin_group {names edge from to layer} {
  global pin_pitch_max die_x1 die_y1
  set count [llength $names]
  set pitch [expr {min($pin_pitch_max, abs($to - $from) / ($count + 1))}]
  set step [expr {$to > $from ? $pitch : -$pitch}]
  set start [expr {($from + $to) / 2.0 - $step * ($count - 1) / 2.0}]
  set index 0
  foreach name $names {
    set position [expr {$start + $index * $step}]
    if {$edge eq "north"} {
      set location [list $position $die_y1]
    } else {
      set location [list 0 $position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Drop bus over the west column, DS3 ports over thirds of the east column.
lassign $pin_span_west west_x0 west_x1
lassign $pin_span_east east_x0 east_x1
place_pin_group [lindex $north_groups 0] north $west_x0 $west_x1 $pin_layer_north
set third [expr {($east_x1 - $east_x0) / 3.0}]
foreach group [lrange $north_groups 1 3] {
  place_pin_group $group north $east_x0 [expr {$east_x0 + $third}] $pin_layer_north
  set east_x0 [expr {$east_x0 + $third}]
}

# APB pins face the channel above the register file, test and clock pins the
# channel above the lane 1 store, north to south in both groups.
proc channel_above {name} {
  global block dbu macro_west
  set box [[$block findInst $name] getBBox]
  set bottom [expr {double([$box yMax]) / $dbu}]
  set top {}
  foreach entry $macro_west {
    set other [[$block findInst [lindex $entry 0]] getBBox]
    set y [expr {double([$other yMin]) / $dbu}]
    if {$y > $bottom} {
      lappend top $y
    }
  }
  list $bottom [tcl::mathfunc::min {*}$top]
}

lassign [channel_above [lindex $macro_west 0 0]] apb_y0 apb_y1
lassign [channel_above [lindex $macro_west 1 0]] test_y0 test_y1
place_pin_group [port_names $west_apb_pins] west $apb_y1 $apb_y0 $pin_layer_west
place_pin_group [port_names $west_test_pins] west $test_y1 $test_y0 $pin_layer_west

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}

save_stage 1_floorplan
