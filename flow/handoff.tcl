source [file join [file dirname [info script]] common.tcl]

# SESSION
set step $::env(HANDOFF_STEP)
set database $::env(HANDOFF_DB)
set out_dir $::env(HANDOFF_OUT)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : "slow"}]

set typ_libs [list $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach cell $macro_cells {
  lappend typ_libs $sram_dir/lib/${cell}_typ_1p20V_25C.lib
}

# UPDATED KIT
# The ECO layout is timed and extracted on the kit copy, whose cell Liberty
# replaces the platform's in every corner. The macro views are unchanged.
if {[info exists ::env(HANDOFF_KIT)] && $::env(HANDOFF_KIT) ne ""} {
  set kit_dir $::env(HANDOFF_KIT)
  foreach name {slow typ fast} file {
    sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_stdcell_fast_1p32V_m40C.lib
  } {
    set ${name}_libs [lreplace [set ${name}_libs] 0 0 $kit_dir/$file]
  }
  set layer_rc_script $kit_dir/setRC.tcl
  set rcx_rules $kit_dir/IHP_rcx_patterns.rules
}
foreach file [concat [set ${corner}_libs] [list $layer_rc_script $rcx_rules $database]] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# One corner is loaded in a session. With several, every timing model takes
# the slow corner's clock-to-output.
set_thread_count $threads
read_db $database
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
source $layer_rc_script
set ::clock_tree_built 1

# SCAN CHAINS
# Each chain is traced from its scan_in port to the scan data pin of the next
# flop or the data pin of a lockup latch, and on from its output, until it
# reaches a scan_out port.
if {$step eq "scan"} {
  set block [ord::get_db_block]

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

  # Buffers, delays and the inverter pairs of repair are followed, counting
  # inversions. A chain link must not invert, since the description has no
  # field for it.
  proc scan_successors {net} {
    global scan_lockup_cell
    set found {}
    set nets [list $net 0]
    set seen [dict create]
    while {[llength $nets]} {
      set nets [lassign $nets net inverted]
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
          lappend found [list port [$bterm getName] $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend found [list flop $inst $inverted]
        } elseif {$master eq $scan_lockup_cell && $pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
          lappend found [list lockup $inst $inverted]
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master - kind]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
            }
          }
        }
      }
    }
    return $found
  }

  # Spare flops belong to no chain: each has its clock on its group's tie net.
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    set tied [expr {$clock ne "NULL" && [regexp {^spare_g\d+_\d+_zero_\d+$} [$clock getName]]}]
    if {$tied != [string match spare_* [$inst getName]]} {
      error "[$inst getName] is a spare by its name or by its clock, but not by both"
    }
    if {$tied} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }

  set lines {}
  set described 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      error "scan_in\[$chain\] has no net"
    }
    set net [$scan_in getNet]
    set elements {}
    set segments {}
    set position -1
    set lockups 0
    set end ""
    while {$end eq ""} {
      set successors [scan_successors $net]
      if {[llength $successors] != 1} {
        error "chain $chain after position $position reaches [llength $successors] scan inputs: $successors"
      }
      lassign [lindex $successors 0] kind target inverted
      if {$inverted} {
        error "chain $chain inverts after position $position"
      }
      if {$kind eq "port"} {
        set end $target
        break
      }
      set name [string map {\\ ""} [$target getName]]
      if {$kind eq "flop"} {
        set clock [clock_port [$target findITerm CLK]]
        incr position
        if {[llength $segments] && [lindex $segments end 0] eq $clock} {
          lset segments end 1 [expr {[lindex $segments end 1] + 1}]
        } else {
          lappend segments [list $clock 1]
        }
      } else {
        set clock [clock_port [$target findITerm GATE_N]]
        incr lockups
      }
      if {$clock eq ""} {
        error "no clock port found for $name"
      }
      lappend elements [list $kind $position $clock $name]
      set net [[$target findITerm Q] getNet]
      if {$net eq "NULL" || $position >= $scan_flops} {
        error "chain $chain ends at $name without reaching a scan_out port"
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      error "chain $chain from scan_in\[$chain\] ends at $end"
    }
    if {[lindex $elements 0 0] ne "flop"} {
      error "chain $chain starts with a lockup latch"
    }
    set length [expr {$position + 1}]
    incr described $length
    lappend lines [format "chain %d in scan_in\[%d\] out %s length %d lockups %d segments %s" \
      $chain $chain $end $length $lockups [join [lmap segment $segments {join $segment :}] ,]]
    foreach element $elements {
      lappend lines [join $element " "]
    }
    puts "chain $chain: $length flops, $lockups lockup latches, [join [lmap segment $segments {join $segment :}] ,]"
  }
  if {$described != $scan_flops} {
    error "the chains hold $described flops, the database $scan_flops scan flops"
  }

  set channel [open $out_dir/${top}_scan.txt w]
  puts $channel "# Scan chains of $top traced from [file tail $database]"
  puts $channel "block $top"
  foreach port {scan_mode scan_en rst_n presetn} {
    puts $channel "constant $port 1"
  }
  foreach clock $clock_ports {
    puts $channel "clock $clock"
  }
  puts $channel [join $lines \n]
  close $channel
  puts "described $described flops in $scan_chains chains"
  exit
}

# CORNER VIEWS
if {$step eq "corner"} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out_dir/${top}_$corner.spef
  read_spef $out_dir/${top}_$corner.spef

  # The constraints here drive no clock port, because write_timing_model
  # would add that driver's delay to every arc of the model.
  set ::SIGNOFF_MODE func
  read_constraints
  if {[llength [get_ports -quiet $clock_ports]] != [llength $clock_ports]} {
    error "clock ports $clock_ports not all found"
  }
  timing_summary "$corner, func"
  write_timing_model -library_name ${top}_$corner -cell_name $top $out_dir/${top}_$corner.lib

  # Leakage at this corner, for the chip's power budget. The dynamic power of
  # the workload comes from sign-off, so the rest of this report is not used.
  report_power > $out_dir/${top}_${corner}_power.rpt
  exit
}

# BLOCK VIEWS
if {$step ne "block"} {
  error "unknown step '$step'"
}
read_spef $out_dir/${top}_slow.spef

foreach mode $timing_modes {
  set_mode $mode
}
foreach mode $timing_modes {
  define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs]
}
foreach mode $timing_modes {
  read_constraints $mode
  write_sdc -mode $mode -digits 4 $out_dir/${top}_$mode.sdc
}

write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
