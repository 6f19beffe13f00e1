# Routing demand by region, from the global routes: wire length on each layer
# against the length of the tracks that the region holds, and the overflow
# that the router reported inside it. The margins and the band run out to
# the die edge, whose strip outside the core carries routes too.
set core [$block getCoreArea]
set die [$block getDieArea]
set columns {}
foreach side {west east} {
  set boxes [lmap entry [set macro_$side] {[$block findInst [lindex $entry 0]] getBBox}]
  dict set columns $side [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}
lassign [dict get $columns west] west_x0 west_x1 west_y1
lassign [dict get $columns east] east_x0 east_x1 east_y1
set band_y0 [expr {max($west_y1, $east_y1)}]
set regions [list \
  "central channel" [list $west_x1 [$core yMin] $east_x0 $band_y0] \
  "west margin" [list [$die xMin] [$core yMin] $west_x0 $band_y0] \
  "east margin" [list $east_x1 [$core yMin] [$die xMax] $band_y0] \
  "north band" [list [$die xMin] $band_y0 [$die xMax] [$die yMax]] \
  "whole die" [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]

# Track pitch across each routing layer, from the track grids.
set tech [[ord::get_db] getTech]
set layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count pitch
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
  }
  dict set layers $name [list $horizontal $pitch]
}

proc clip {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  if {$x0 > $x1} { lassign [list $x1 $x0] x0 x1 }
  if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
  if {$x1 < $bx0 || $x0 > $bx1 || $y1 < $by0 || $y0 > $by1} {
    return 0
  }
  expr {min($x1, $bx1) - max($x0, $bx0) + min($y1, $by1) - max($y0, $by0)}
}

set length [dict create]
set segments [open $build_dir/grt_segments.txt]
while {[gets $segments line] >= 0} {
  if {[llength $line] != 6} continue
  lassign $line x0 y0 layer0 x1 y1 layer1
  if {$layer0 ne $layer1 || ![dict exists $layers $layer0]} continue
  foreach {name box} $regions {
    dict incr length "$name $layer0" [clip $x0 $y0 $x1 $y1 $box]
  }
}
close $segments

# Overflow markers of the congestion report, by the region their centre is in.
# The router writes no report when no gcell edge overflows. Every line must
# belong to an entry of four (type, nets, comment with the overflow, box),
# and a line of any other form stops the stage, since a skipped entry would
# hide its overflow from the limit.
set overflow 0
set region_overflow [dict create]
set congestion_file $build_dir/grt_congestion.rpt
set markers {}
if {[file exists $congestion_file]} {
  set stream [open $congestion_file]
  set number 0
  set entry {}
  while {true} {
    set more [expr {[gets $stream line] >= 0}]
    incr number
    if {!$more || [regexp {^violation type: \S} $line]} {
      if {[llength $entry]} {
        if {![dict exists $entry tracks] || ![dict exists $entry box]} {
          error "entry at line [dict get $entry line] of $congestion_file has no overflow or no box"
        }
        lappend markers [dict get $entry tracks] {*}[dict get $entry box]
      }
      if {!$more} break
      set entry [dict create line $number]
    } elseif {[string trim $line] eq ""} {
      continue
    } elseif {![llength $entry]} {
      error "unreadable line $number of $congestion_file, outside an entry: $line"
    } elseif {[regexp {^\s+srcs:} $line]} {
      continue
    } elseif {[regexp {^\s+comment: .*\mcongestion:(\d+)\s*$} $line -> tracks]} {
      dict set entry tracks $tracks
    } elseif {[regexp {^\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+\s*$} $line \
        -> x0 y0 x1 y1]} {
      dict set entry box [list $x0 $y0 $x1 $y1]
    } else {
      error "unreadable line $number of $congestion_file: $line"
    }
  }
  close $stream
  foreach {tracks x0 y0 x1 y1} $markers {
    incr overflow $tracks
    set x [expr {($x0 + $x1) / 2 * $dbu}]
    set y [expr {($y0 + $y1) / 2 * $dbu}]
    foreach {name box} $regions {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        dict incr region_overflow $name $tracks
      }
    }
  }
}

set report [open $build_dir/grt_channels.rpt w]
puts $report [format "%-16s %-8s %12s %12s %8s" region layer "wire um" "tracks um" usage]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  foreach layer [dict keys $layers] {
    lassign [dict get $layers $layer] horizontal pitch
    set across [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
    set along [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
    set capacity [expr {double($across) / $pitch * $along / $dbu}]
    set wire [expr {[dict exists $length "$name $layer"] ? [dict get $length "$name $layer"] / double($dbu) : 0.0}]
    puts $report [format "%-16s %-8s %12.0f %12.0f %7.1f%%" $name $layer $wire $capacity [expr {100 * $wire / $capacity}]]
  }
  set tracks [expr {[dict exists $region_overflow $name] ? [dict get $region_overflow $name] : 0}]
  puts $report [format "%-16s overflow %d tracks, box %.1f %.1f %.1f %.1f um" $name $tracks \
    {*}[lmap value $box {expr {double($value) / $dbu}}]]
}
close $report
puts [read [open $build_dir/grt_channels.rpt]]
