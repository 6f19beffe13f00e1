set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source $settings
set def_file $::env(CHECK_DEF)
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "[file rootname $def_file]_spares.rpt"}]
set sample_step 5.0                     ;# um along each row
file delete $report_file

proc fail {message} {
  puts "FAIL spare cells: $message"
  exit 1
}

# Faults are collected by class, and only the first few of each are printed.
set faults [dict create]
proc fault {class message} {
  dict lappend ::faults $class $message
}

if {![file isfile $def_file]} {
  fail "$def_file is missing"
}

# USED SPARES
# A metal-only patch lists the spares it connected, one instance name a line.
set used_file [expr {[info exists ::env(CHECK_USED_SPARES)] ? $::env(CHECK_USED_SPARES) : ""}]
set listed [dict create]
if {$used_file ne ""} {
  if {![file isfile $used_file] || [catch {open $used_file} stream]} {
    fail "the used-spares list $used_file is missing or unreadable"
  }
  set number 0
  foreach line [split [read $stream] \n] {
    incr number
    set name [string trim $line]
    if {$name eq ""} continue
    if {[regexp {\s} $name]} {
      fail "line $number of $used_file is not one instance name: $line"
    }
    if {[dict exists $listed $name]} {
      fault used "$name is listed twice in [file tail $used_file]"
    }
    dict set listed $name $number
  }
  close $stream
}

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set def_name [file tail $def_file]

# KINDS
set kind_names {}
set kind_masters [dict create]
foreach entry $spare_kinds {
  lassign $entry kind master count
  lappend kind_names $kind
  dict set kind_masters $kind $master
}
lassign $spare_tie_cell tie_master tie_pin
dict set kind_masters tie $tie_master

proc has_signal_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

# INSTANCES
# Cells without signal pins (fill, decap) are no logic and stay out of the
# standard-cell area, as do the spares themselves.
set base_area 0.0
set spares [dict create]
set groups [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![string match spare_* $name]} {
    if {[has_signal_pins $master]} {
      set base_area [expr {$base_area + $area}]
    }
    continue
  }
  if {![regexp {^spare_(g[0-9]{2}_[0-9]{2})_(.+)_[0-9]+$} $name -> group kind] \
      || ![dict exists $kind_masters $kind]} {
    fault name "$name is not named spare_<group>_<kind>_<n> with a kind of the settings"
    continue
  }
  if {[$master getName] ne [dict get $kind_masters $kind]} {
    fault master "$name is a [$master getName], not [dict get $kind_masters $kind]"
  }
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED}} {
    fault fixed "$name is [string tolower $status], not fixed"
  }
  dict lappend spares $kind $inst
  dict set groups $group $kind 1
  dict lappend members $group $inst
}
if {![dict size $spares]} {
  fail "no spare_* instances in $def_name"
}
if {$base_area <= 0} {
  fail "no standard cells besides the spares in $def_name"
}

# Every listed name must be a spare gate of this layout. Master and FIXED
# status are held above for every spare alike.
set used [dict create]
dict for {name number} $listed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fault used "$name, listed as used, is not in $def_name"
  } elseif {![regexp {^spare_(g[0-9]{2}_[0-9]{2})_(.+)_[0-9]+$} $name -> group kind] || $kind ni $kind_names} {
    fault used "$name, listed as used, is no spare gate"
  } else {
    dict set used $name $group
  }
}

# A used spare must stay where its group was placed. No group spans more than
# the group width over three rows, so a spare moved away widens the box over
# itself and the unused cells of its group.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width [expr {round($spare_group_width * $dbu)}]
dict for {name group} $used {
  set xs {}
  set ys {}
  foreach inst [dict get $members $group] {
    if {[$inst getName] ne $name && [dict exists $used [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width > $group_width || $height > 3 * $row_height} {
    fault used [format "%s has left its group, spanning %.2f x %.2f um with it, over %.2f x %.2f um" $name \
      [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $spare_group_width [expr {3.0 * $row_height / $dbu}]]
  }
}

# TIE NETS
# A tie net is driven by the tie pin of one spare tie cell, reaches no port
# and carries nothing but spare inputs, at most the kit's fanout.
set tie_nets [dict create]
set tie_driven [dict create]
foreach tie [expr {[dict exists $spares tie] ? [dict get $spares tie] : {}}] {
  set iterm [$tie findITerm $tie_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fault tie "[$tie getName] drives no net"
    continue
  }
  set net [$iterm getNet]
  dict set tie_driven [$net getName] 1
  set loads 0
  set others [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    if {![string match spare_* [[$other getInst] getName]] || [$other isOutputSignal]} {
      lappend others "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
    incr loads
  }
  if {$loads > $spare_tie_fanout} {
    fault tie "[$tie getName] drives $loads inputs, over the fanout of $spare_tie_fanout"
  }
  if {[llength $others]} {
    fault tie "[$tie getName] drives [$net getName], which reaches [join [lrange $others 0 2] {, }]"
  } else {
    dict set tie_nets [$net getName] 1
  }
}

proc clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::clock_ports} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE} && ![string match spare_* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Another register on the net of a scan data pin or of an output.
proc chained_register {net self} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $self && [is_register $inst] && ![string match spare_* [$inst getName]]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

proc loads {net driver} {
  concat [lmap bterm [$net getBTerms] {$bterm getName}] \
    [lmap load [$net getITerms] {expr {$load eq $driver ? [continue] : \
      "[[$load getInst] getName]/[[$load getMTerm] getName]"}}]
}

# A spare is connected when no input is open or on a tie net and its output
# drives a load. This gives the reasons why it is not.
proc unconnected {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend inputs "$pin is open"
      } elseif {[dict exists $::tie_driven [$net getName]]} {
        lappend inputs "$pin is on the tie net [$net getName]"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net eq "NULL" || ![llength [loads $net $iterm]]} {
        lappend outputs "$pin drives nothing"
      }
    }
  }
  concat $inputs $outputs
}

# PINS
# A used spare is held only to be connected. The others keep their ties.
dict for {kind insts} $spares {
  if {$kind eq "tie"} continue
  foreach inst $insts {
    set name [$inst getName]
    set reasons [unconnected $inst]
    if {[dict exists $used $name]} {
      if {[llength $reasons]} {
        fault used "$name is listed as used, but [join [lrange $reasons 0 2] {, }]"
      }
      continue
    }
    if {![llength $reasons]} {
      fault used "$name is connected into the logic, but not listed as used"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          fault input "$name/$pin is open"
          continue
        }
        set net_name [$net getName]
        if {$pin eq "SCD" && [set other [chained_register $net $inst]] ne ""} {
          fault scan "$name is on a scan chain, its SCD shares $net_name with $other"
        } elseif {$pin eq "CLK" && [clock_net $net]} {
          fault clock "$name/CLK is on the clock net $net_name"
        } elseif {![dict exists $tie_nets $net_name]} {
          fault input "$name/$pin is on $net_name, not on a tie net"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads [loads $net $iterm]
        if {[is_register $inst] && [set other [chained_register $net $inst]] ne ""} {
          fault scan "$name is on a scan chain, its $pin drives $other"
        } elseif {[llength $loads]} {
          fault output "$name/$pin is not open, [$net getName] reaches [join [lrange $loads 0 2] {, }]"
        }
      }
    }
  }
}

# DISTANCES
# Each kind's spares left unused, by their centres, in order of x.
set centres [dict create]
foreach kind $kind_names {
  if {![dict exists $spares $kind]} {
    fault distance "no spare of kind $kind"
    continue
  }
  set points {}
  foreach inst [dict get $spares $kind] {
    if {[dict exists $used [$inst getName]]} continue
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $points]} {
    fault distance "every spare of kind $kind is used"
    continue
  }
  dict set centres $kind [lsort -integer -index 0 $points]
}

set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Along a row, the distance to the nearest spare on the left of a sample is
# x plus the least (dy - xs) over spares up to x, and to the right the least
# (dy + xs) over spares from x on, less x. Two sweeps give both exactly.
set step [expr {round($sample_step * $dbu)}]
set samples 0
set farthest [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set first [expr {[$box xMin] + $site_width / 2}]
  set last [expr {[$box xMax] - $site_width / 2}]
  set row_blockages {}
  foreach rect $blockages {
    lassign $rect x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend row_blockages [list $x0 $x1]
    }
  }
  set xs {}
  for {set x $first} {$x < $last + $step} {incr x $step} {
    set x [expr {min($x, $last)}]
    set blocked 0
    foreach span $row_blockages {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend xs $x
    }
  }
  if {![llength $xs]} continue
  incr samples [llength $xs]
  dict for {kind points} $centres {
    set count [llength $points]
    set nearest {}
    set index 0
    set least 1e18
    foreach x $xs {
      while {$index < $count} {
        lassign [lindex $points $index] px py
        if {$px > $x} break
        set least [expr {min($least, abs($y - $py) - $px)}]
        incr index
      }
      lappend nearest [expr {$x + $least}]
    }
    set index [expr {$count - 1}]
    set least 1e18
    set position [llength $xs]
    set worst [expr {[dict exists $farthest $kind] ? [lindex [dict get $farthest $kind] 0] : -1}]
    foreach x [lreverse $xs] {
      incr position -1
      while {$index >= 0} {
        lassign [lindex $points $index] px py
        if {$px < $x} break
        set least [expr {min($least, abs($y - $py) + $px)}]
        incr index -1
      }
      set distance [expr {min([lindex $nearest $position], $least - $x)}]
      if {$distance > $worst} {
        set worst $distance
        dict set farthest $kind [list $distance $x $y]
      }
    }
  }
}
if {!$samples} {
  fail "$def_name has no row outside the placement blockages"
}

# REPORT
proc um {value} {
  expr {double($value) / $::dbu}
}

set lines {}
lappend lines "Spare cells in $def_name"
lappend lines ""
lappend lines [format "%-6s %-18s %6s %5s %6s %10s %14s" kind master total used left "area um2" "farthest um"]
set spare_area 0.0
set spare_count 0
set used_count 0
foreach kind [concat $kind_names tie] {
  set master_name [dict get $kind_masters $kind]
  set insts [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}]
  set area 0.0
  set kind_used 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr kind_used [dict exists $used [$inst getName]]
  }
  set spare_area [expr {$spare_area + $area}]
  incr spare_count [llength $insts]
  incr used_count $kind_used
  set distance "-"
  if {[dict exists $farthest $kind]} {
    set distance [format %.1f [um [lindex [dict get $farthest $kind] 0]]]
  }
  lappend lines [format "%-6s %-18s %6d %5d %6d %10.1f %14s" $kind $master_name [llength $insts] $kind_used \
    [expr {[llength $insts] - $kind_used}] $area $distance]
}
lappend lines [format "%-6s %-18s %6d %5d %6d %10.1f" total "" $spare_count $used_count \
  [expr {$spare_count - $used_count}] $spare_area]
lappend lines ""

set share [expr {100.0 * $spare_area / $base_area}]
set complete 0
dict for {group held} $groups {
  if {[llength [lmap kind $kind_names {expr {[dict exists $held $kind] ? [continue] : $kind}}]] == 0} {
    incr complete
  }
}
lappend lines [format "Spare area %.1f um2, %.2f%% of %.1f um2 of other standard cells (target %.2f%%)." \
  $spare_area $share $base_area [expr {100.0 * $spare_area_share}]]
lappend lines "Spare groups: [dict size $groups], holding every kind: $complete."
if {$used_file eq ""} {
  lappend lines "No used-spares list was given, so every spare must be unused."
} else {
  lappend lines "Used spares: [dict size $listed] listed in $used_file, [dict size $used] of them spare gates here."
}
lappend lines "Distances are Manhattan, from $samples points on the centre line of every row, every\
$sample_step um and at both ends, outside placement blockages, to the centre of the nearest unused spare\
of each kind. The limit is $spare_max_distance um."

set worst_kind ""
set worst 0.0
dict for {kind figures} $farthest {
  lassign $figures distance x y
  set distance [um $distance]
  if {$distance > $worst} {
    set worst $distance
    set worst_kind $kind
  }
  # The reach bounds the spares as placed. After a metal-only patch it is what the next change has left,
  # so it is reported and not held.
  if {$distance > $spare_max_distance && $used_file eq ""} {
    fault distance [format "the site at (%.1f, %.1f) um is %.1f um from the nearest %s, over %.1f um" \
      [um $x] [um $y] $distance $kind $spare_max_distance]
  } elseif {$distance > $spare_max_distance} {
    lappend lines [format "Reach left: the site at (%.1f, %.1f) um is %.1f um from the nearest unused %s,\
      over the %.1f um of the layout as placed." [um $x] [um $y] $distance $kind $spare_max_distance]
  }
}
if {$worst_kind ne ""} {
  lassign [dict get $farthest $worst_kind] distance x y
  lappend lines [format "Farthest site: (%.1f, %.1f) um, %.1f um from the nearest %s." [um $x] [um $y] $worst $worst_kind]
}

# VERDICT
set total 0
lappend lines ""
dict for {class messages} $faults {
  incr total [llength $messages]
  foreach message [lrange $messages 0 9] {
    lappend lines "FAIL spare cells: $message"
  }
  if {[llength $messages] > 10} {
    lappend lines "FAIL spare cells: [expr {[llength $messages] - 10}] more of class $class"
  }
}
if {$total} {
  lappend lines "FAIL spare cells: $total faults in $def_name\
    ([join [lmap {class messages} $faults {format "%s %d" $class [llength $messages]}] {, }])"
} else {
  if {$used_file eq ""} {
    lappend lines [format "PASS spare cells: %d spares in %d groups, %d used, %.2f%% of standard-cell area,\
      every kind left unused within %.1f um of every site (limit %.1f um) in %s" \
      $spare_count [dict size $groups] $used_count $share $worst $spare_max_distance $def_name]
  } else {
    lappend lines [format "PASS spare cells: %d spares in %d groups, %d used as listed, %.2f%% of standard-cell\
      area, every kind left unused within %.1f um of every site (the %.1f um limit holds before a patch) in %s" \
      $spare_count [dict size $groups] $used_count $share $worst $spare_max_distance $def_name]
  }
}

set report [open $report_file w]
puts $report [join $lines \n]
close $report
# Lines are printed one at a time, because OpenROAD garbles a single print of more than 4 kB at
# the 4 kB mark, and the make targets read these lines from the log.
foreach line $lines {
  puts $line
}
exit [expr {$total > 0}]
