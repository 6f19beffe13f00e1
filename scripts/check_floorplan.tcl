set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set stage $::env(CHECK_STAGE)
set def_file $::env(CHECK_DEF)
source $settings

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
  read_lef $sram_dir/lef/$cell.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# SETTINGS
if {abs($core_utilization - 0.54) > 1e-6} {
  fault "starting utilization is set to $core_utilization, not 0.54"
}
if {$signal_layers ne "Metal1-Metal5"} {
  fault "signal layers are $signal_layers, not Metal1-Metal5"
}
if {$halo_pinless < 20.0} {
  fault "macro halo of $halo_pinless um is under 20 um"
}
if {$scan_chains != 8} {
  fault "$scan_chains scan chains are set, not 8"
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
if {abs([um [$die dx]] - $die_width) > 0.001 || abs([um [$die dy]] - $die_height) > 0.001} {
  fault [format "die is %.2f x %.2f um, not the frozen outline of %.2f x %.2f um" \
    [um [$die dx]] [um [$die dy]] $die_width $die_height]
}
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$core_width < $core_height || abs($core_width / $core_height - $core_aspect) > 0.05} {
  fault [format "core is %.1f x %.1f um, not %.2f:1 with the long edge north" \
    $core_width $core_height $core_aspect]
}

set macros {}
set cells {}
set used 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}
set utilization [expr {$used / $core_area}]
puts [format "core %.1f x %.1f um, utilization %.1f%% with spare cells, %.1f%% without" $core_width $core_height \
  [expr {100 * $utilization}] [expr {100 * ($used - $spare_area) / $core_area}]]
puts [format "spare cells %.0f um2, %.2f%% of the core" $spare_area [expr {100 * $spare_area / $core_area}]]
# The outline was sized at the starting utilization, so a netlist that fills the frozen core beyond
# it needs the outline opened again.
if {$stage eq "floorplan" && $utilization > $core_utilization + 0.005} {
  fault [format "utilization at the floorplan is %.1f%%, above the %.0f%% that sized the frozen outline" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

# MACROS
set expected [lmap entry [concat $macro_west $macro_east] {lindex $entry 0}]
if {[llength $macros] != [llength $expected]} {
  fault "[llength $macros] macros placed, [llength $expected] expected"
}
set keepouts {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni $macro_orients} {
    fault "$name is placed $orient"
  }
  if {![$inst isFixed]} {
    fault "$name is not fixed"
  }
  set box [$inst getBBox]
  if {[um [$core yMax]] - [um [$box yMax]] < $north_band - $halo_pinless} {
    fault "$name reaches into the north band"
  }
  # Pins are on the south edge in R0 and on the north edge in MX.
  set south [expr {$orient eq "R0" ? $halo_pin : $halo_pinless}]
  set north [expr {$orient eq "R0" ? $halo_pinless : $halo_pin}]
  lappend keepouts $name [list \
    [expr {[um [$box xMin]] - $halo_pinless}] [expr {[um [$box yMin]] - $south}] \
    [expr {[um [$box xMax]] + $halo_pinless}] [expr {[um [$box yMax]] + $north}]]
}

set crowded 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach {name keepout} $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[um [$box xMax]] > $x0 + 0.001 && [um [$box xMin]] < $x1 - 0.001 &&
        [um [$box yMax]] > $y0 + 0.001 && [um [$box yMin]] < $y1 - 0.001} {
      if {$crowded < 5} {
        fault "[$inst getName] lies in the keep-out of $name"
      }
      incr crowded
    }
  }
}
if {$crowded > 5} {
  fault "[expr {$crowded - 5}] more cells lie in macro keep-outs"
}

# PINS
proc pin_centre {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc expand {patterns} {
  global block
  set names [lmap bterm [$block getBTerms] {$bterm getName}]
  set found {}
  foreach pattern $patterns {
    set bits [lsearch -all -inline -glob $names [string map {[ \\[ ] \\]} $pattern]]
    lappend found {*}[lsort -dictionary -decreasing $bits]
  }
  return $found
}

set die [$block getDieArea]
set previous ""
foreach name [concat {*}$north_groups] {
  set centre [pin_centre $name]
  if {$centre eq ""} {
    fault "$name has no pin"
    continue
  }
  lassign $centre x y
  if {[um [$die yMax]] - $y > 1.0} {
    fault "$name is not on the north edge"
  }
  if {$previous ne "" && $x <= $previous} {
    fault "$name is out of order on the north edge"
  }
  set previous $x
}

set previous ""
foreach name [expand [concat $west_test_pins $west_apb_pins]] {
  set centre [pin_centre $name]
  if {$centre eq ""} {
    fault "$name has no pin"
    continue
  }
  lassign $centre x y
  if {$x - [um [$die xMin]] > 1.0} {
    fault "$name is not on the west edge"
  }
  if {$previous ne "" && $y >= $previous} {
    fault "$name is out of order on the west edge"
  }
  set previous $y
}

# GRID LAYERS
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      if {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
        fault "[$net getName] has a shape on TopMetal2"
        break
      }
    }
  }
}

# SCAN CHAINS
# Each chain runs from its scan input through scan data pins and lockup
# latches to its scan output. Repair may have put buffers or inverter pairs
# on any link.
proc next_link {net port} {
  global scan_lockup_cell
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return [list end ""]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      if {$pin eq "D" && [$master getName] eq $scan_lockup_cell} {
        return [list latch $inst]
      }
      if {$pin eq "A" && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list open ""]
}

# A spare flop has its clock tied off and belongs to no chain.
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

if {$stage eq "placed"} {
  set scan_flops 0
  set spare_flops 0
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      set spare [string match spare_* [$inst getName]]
      if {[tied_clock $inst]} {
        if {!$spare} {
          fault "[$inst getName] has its clock tied off but is no spare cell"
        }
        incr spare_flops
      } else {
        if {$spare} {
          fault "spare flop [$inst getName] has a clock that is not tied off"
        }
        incr scan_flops
      }
    }
  }
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port "scan_out\[$chain\]"
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set kind open
    while {$length <= $scan_flops} {
      lassign [next_link $net $port] kind inst
      if {$kind eq "flop"} {
        incr length
      } elseif {$kind ne "latch"} {
        break
      }
      set net [[$inst findITerm Q] getNet]
    }
    if {$kind ne "end"} {
      fault "chain $chain does not run from scan_in\[$chain\] to $port"
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts "scan chain lengths: $lengths, spare flops off the chains: $spare_flops"
  if {$longest - $shortest > 1} {
    fault "chain lengths differ by [expr {$longest - $shortest}] flops"
  }
  if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
    fault "chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
  }
}

if {$faults} {
  puts "check_floorplan: $faults faults in $def_file"
  exit 1
}
puts "check_floorplan: $def_file meets the floorplan and scan targets"
