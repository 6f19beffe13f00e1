source [file join [file dirname [info script]] common.tcl]

open_stage 4_place
set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK OF EACH FLOP
# A clock pin is traced back through clock gates and buffers to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict set domain $inst $clock
  lappend flops $inst
}

# The first stage of a synchronizer is found by its name and by a data input
# that comes straight from a flop of the other clock.
proc sync_first {inst} {
  global scan_sync_first domain
  if {[regexp $scan_sync_first [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set source [$iterm getInst]
    if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
      return 1
    }
  }
  return 0
}

# ORDER BY LOCATION
# Flops are walked in serpentine strips across the core. The scan ports are
# timed on the main clock, so every chain starts and ends on the main clock
# and the flops of the other clock form one block inside a chain.
set core [$block getCoreArea]
set strip [expr {int($scan_strip_height * [$block getDbUnitsPerMicron])}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $strip}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set main {}
set other {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  set inst [lindex $entry 2]
  if {[dict get $domain $inst] eq $scan_main_clock} {
    lappend main $inst
  } else {
    lappend other $inst
  }
}
set total [llength $flops]

proc nearest {x y points} {
  set best ""
  set best_distance 0
  foreach {inst px py} $points {
    set length [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $length < $best_distance} {
      set best $inst
      set best_distance $length
    }
  }
  list $best $best_distance
}

# BLOCK OF THE OTHER CLOCK
# The block goes between two neighbouring main flops next to it, entered at
# its flop nearest the first and left at its flop nearest the second, so both
# lockup links stay short. It must lie inside one chain, and is never left from
# a synchronizer's first stage, which would then feed the lockup latch.
set chain_starts {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chain_starts $start
  incr start [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}
lappend chain_starts $total

set order $main
if {[llength $other]} {
  set reach [expr {int($scan_join_reach * [$block getDbUnitsPerMicron])}]
  set xs [lmap inst $other {lindex [$inst getLocation] 0}]
  set ys [lmap inst $other {lindex [$inst getLocation] 1}]
  set box_x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
  set box_x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
  set box_y0 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
  set box_y1 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
  set count [llength $other]
  set points {}
  set exits {}
  foreach inst $other {
    lappend points $inst {*}[$inst getLocation]
    if {![sync_first $inst]} {
      lappend exits $inst {*}[$inst getLocation]
    }
  }
  set best ""
  for {set index 1} {$index < [llength $main]} {incr index} {
    set chain_ok 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set first [lindex $chain_starts $chain]
      set next [lindex $chain_starts [expr {$chain + 1}]]
      if {$first <= $index - 1 && $index + $count < $next - 1} {
        set chain_ok 1
        break
      }
    }
    if {!$chain_ok} continue
    set before [lindex $main [expr {$index - 1}]]
    set after [lindex $main $index]
    lassign [$before getLocation] x y
    if {$x < $box_x0 || $x > $box_x1 || $y < $box_y0 || $y > $box_y1} continue
    lassign [nearest $x $y $points] entry entry_distance
    set index_entry [lsearch -exact $exits $entry]
    set candidates [expr {$index_entry < 0 ? $exits : [lreplace $exits $index_entry [expr {$index_entry + 2}]]}]
    lassign [nearest {*}[$after getLocation] $candidates] leave leave_distance
    set cost [expr {$entry_distance + $leave_distance}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $index $cost $entry $leave]
    }
  }
  if {$best eq ""} {
    error "no main flops within $scan_join_reach um of the $count flops of the other clock fit one chain"
  }
  lassign $best index cost entry leave
  set inner [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $other $entry] $leave]
  set order [concat [lrange $main 0 [expr {$index - 1}]] [list $entry] $inner [list $leave] \
    [lrange $main $index end]]
  puts [format "other clock joins the chain after main flop %d, links of %.1f um in all" \
    $index [expr {double($cost) / [$block getDbUnitsPerMicron]}]]
}

# CHAINS
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  set start [expr {$start + $length}]

  # No chain ends on a synchronizer's first stage, so the nearest flop that
  # may end the chain is moved to its end.
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![sync_first [lindex $members $index]]} break
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$index < $last} {
    set tail [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend members $tail
  }
  lappend chains $members
}

# STITCH
set lockup_master [$db findMaster $scan_lockup_cell]
set tie_master [$db findMaster [lindex $scan_tie_cell 0]]
set buffer_master [$db findMaster $scan_buffer_cell]

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Cells whose outputs drive nothing are removed, and so are the cells that
# fed only them, such as the buffers and the tie on a tied-off port.
proc remove_dead {insts} {
  while {[llength $insts]} {
    set insts [lassign $insts inst]
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set used 1
      }
    }
    if {$used} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
      if {[llength [$net getBTerms]]} continue
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        lappend insts {*}$drivers
      }
    }
  }
}

# The RTL ties the scan outputs low. The tie is removed and a buffer from the
# last flop drives the port.
proc drive_port {name source anchor} {
  global block buffer_master
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set drivers {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
      remove_dead $drivers

    }
  }
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_port"]
  }
  $bterm connect $net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[string map {[ _ ] ""} $name]"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  place_beside $buffer $anchor
}

set lockups 0
set report [open $build_dir/scan_chains.rpt w]
puts $report [format "%-6s %6s %8s %8s  %s" chain flops lockups clocks "last flop"]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set source [port_net "scan_in\[$chain\]"]
  set previous ""
  set chain_lockups 0
  foreach inst $members {
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      # Lockup latch, open while the launching clock is low, so the capturing
      # flop of the other clock sees the data half a cycle late. It is placed
      # at the capturing flop, so the link across the clocks stays short.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_${chain}_${chain_lockups}_tie"]
      set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_reset"]
      [$tie findITerm [lindex $scan_tie_cell 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set source [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
      [$latch findITerm Q] connect $source
      place_beside $latch $inst
      place_beside $tie $inst
      incr chain_lockups
    }
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $source
    set source [output_net $inst Q]
    set previous $inst
  }
  drive_port "scan_out\[$chain\]" $source $previous
  set clocks [lsort -unique [lmap inst $members {dict get $domain $inst}]]
  puts $report [format "%-6d %6d %8d %8s  %s" $chain [llength $members] $chain_lockups \
    [join $clocks ,] [string map {\\ ""} [$previous getName]]]
  incr lockups $chain_lockups
}
close $report
puts [read [open $build_dir/scan_chains.rpt]]
puts "stitched $total flops into $scan_chains chains with $lockups lockup latches"

save_stage 5_stitch
