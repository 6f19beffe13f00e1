# SPARE CELLS
# Groups stand on a diamond lattice, the densest cover of a Manhattan radius.
# A point that falls on a macro, a halo or a blockage moves to the nearest
# place with room for a group, and groups are added where a site is still
# farther than the lattice pitch from every group.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set row_ys [lsort -integer [dict keys $rows_by_y]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[[lindex [dict get $rows_by_y [lindex $row_ys 0]] 0 2] getSite] getWidth]

set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc in_rows {x y} {
  global rows_by_y row_height core_y0
  set row_y [expr {$core_y0 + (($y - $core_y0) / $row_height) * $row_height}]
  if {![dict exists $rows_by_y $row_y]} {
    return 0
  }
  foreach span [dict get $rows_by_y $row_y] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

proc free {x y} {
  global blocked
  if {![in_rows $x $y]} {
    return 0
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# A group takes three rows and the width of its widest row.
set group_rows 3
set group_width [expr {int($spare_group_width * $dbu)}]
proc room {x y} {
  global group_width row_height group_rows
  set half [expr {$group_width / 2}]
  for {set row -1} {$row < $group_rows - 1} {incr row} {
    set row_y [expr {$y + $row * $row_height}]
    for {set dx [expr {-$half - $row_height}]} {$dx <= $half + $row_height} {incr dx $row_height} {
      if {![free [expr {$x + $dx}] [expr {$row_y + 1}]] || ![free [expr {$x + $dx}] [expr {$row_y + $row_height - 1}]]} {
        return 0
      }
    }
  }
  return 1
}

# Sites are sampled on a 5 um grid, snapped to rows, and each sample with
# room for a group is a candidate place.
set step [expr {int($spare_sample_step * $dbu)}]
set candidates {}
set samples {}
for {set y $core_y0} {$y < $core_y1} {incr y $step} {
  set row_y [expr {$core_y0 + (($y - $core_y0) / $row_height) * $row_height}]
  for {set x $core_x0} {$x < $core_x1} {incr x $step} {
    if {![free $x [expr {$row_y + $row_height / 2}]]} continue
    lappend samples [list $x $row_y]
    if {[room $x $row_y]} {
      lappend candidates [list $x $row_y]
    }
  }
}

proc nearest {points x y} {
  set best {}
  set distance inf
  foreach point $points {
    set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $point
    }
  }
  list $best $distance
}

set pitch [expr {int($spare_lattice_pitch * $dbu)}]
set groups {}
for {set j 0} {$core_y0 + ($j - 1) * $pitch < $core_y1} {incr j} {
  for {set i [expr {$j % 2}]} {$core_x0 + ($i - 1) * $pitch < $core_x1} {incr i 2} {
    set x [expr {min($core_x1, $core_x0 + $i * $pitch)}]
    set y [expr {min($core_y1, $core_y0 + $j * $pitch)}]
    lassign [nearest $candidates $x $y] point distance
    lassign [nearest $groups {*}$point] other apart
    if {$apart < $pitch / 2} continue
    lappend groups $point
  }
}
set lattice [llength $groups]

# Cover every sampled site, farthest first. A kind lies up to half a group
# from its centre, and a site up to a sample step from a sample.
set reach [expr {int(($spare_max_distance - $spare_group_width / 2 - $spare_sample_step) * $dbu)}]
set distances [lmap sample $samples {lindex [nearest $groups {*}$sample] 1}]
while 1 {
  set worst_distance 0
  set worst {}
  foreach sample $samples d $distances {
    if {$d > $worst_distance} {
      set worst_distance $d
      set worst $sample
    }
  }
  if {$worst_distance <= $reach} break
  lassign [lindex [nearest $candidates {*}$worst] 0] x y
  lappend groups [list $x $y]
  set distances [lmap sample $samples d $distances {
    expr {min($d, abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y))}
  }]
}
puts [format "spare groups: %d on the lattice, %d added, farthest sampled site %.1f um from a group centre" \
  $lattice [expr {[llength $groups] - $lattice}] [expr {double($worst_distance) / $dbu}]]

# GROUPS
# Rows of a group, widest first: the flop with the buffer, the NAND and NOR
# gates with the inverters, and the complex gates with the ties.
set masters [dict create]
foreach kind $spare_kinds {
  lassign $kind name master count
  dict set masters $name [$db findMaster $master]
}
lassign $spare_tie_cell tie_name tie_pin
set tie_master [$db findMaster $tie_name]
set layout {{flop buf} {nand2 nor2 inv} {aoi oai mux2 and2 or2}}

set created 0
foreach group $groups {
  lassign $group gx gy
  set column [expr {int(round(double($gx - $core_x0) / $pitch))}]
  set lattice_row [expr {int(round(double($gy - $core_y0) / $pitch))}]
  set prefix [format "spare_g%02d_%02d" $column $lattice_row]
  while {[$block findInst ${prefix}_tie_1] ne "NULL"} {
    incr column
    set prefix [format "spare_g%02d_%02d" $column $lattice_row]
  }

  set inputs {}
  set cells {}
  foreach row_kinds $layout {
    set row_cells {}
    foreach kind $row_kinds {
      set count [lindex [lsearch -inline -index 0 $spare_kinds $kind] 2]
      for {set n 1} {$n <= $count} {incr n} {
        set inst [odb::dbInst_create $block [dict get $masters $kind] ${prefix}_${kind}_$n]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
        lappend row_cells $inst
      }
    }
    lappend cells $row_cells
  }

  # Inputs go to tie cells, at most the fanout limit on each.
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set n [expr {[llength $ties] + 1}]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$n]
    set net [odb::dbNet_create $block ${prefix}_zero_$n]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }

  # The flop stays free of dont_touch: it is no clock sink, and the tree
  # builder stops at a held flop.
  foreach inst [concat {*}$cells $ties] {
    if {![string match *_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach tie $ties {
    set widths [lmap row_cells $cells {
      tcl::mathop::+ 0 {*}[lmap inst $row_cells {[$inst getMaster] getWidth}]
    }]
    set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset cells $shortest [concat [lindex $cells $shortest] [list $tie]]
  }

  # Cells abut from the left end of each row, on the site grid.
  set row_y [expr {$gy - $row_height}]
  foreach row_cells $cells {
    set width 0
    foreach inst $row_cells {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {$gx - $width / 2}]
    set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
    set row [lindex [dict get $rows_by_y $row_y] 0 2]
    foreach span [dict get $rows_by_y $row_y] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        set row [lindex $span 2]
      }
    }
    foreach inst $row_cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      incr created
    }
    incr row_y $row_height
  }
}
puts "$created spare and tie cells in [llength $groups] groups"

# Spares are fixed before legalizing, so that the logic makes room for them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
check_placement -verbose
