source [file join [file dirname [info script]] settings.tcl]

# A fault case overrides some settings, and the flow must then stop.
if {[info exists ::env(FLOW_OVERRIDES)]} {
  source $::env(FLOW_OVERRIDES)
}

# Options that only the router in use takes come from its hook file, by
# command.
set tool_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

proc tool_options {command} {
  expr {[dict exists $::tool_options $command] ? [dict get $::tool_options $command] : {}}
}

# Liberty files of every corner named are read, the first corner's first.
proc read_kit {{corners slow}} {
  global tech_lef cell_lef sram_dir macro_cells threads
  set_thread_count $threads
  read_lef $tech_lef
  read_lef $cell_lef
  foreach cell $macro_cells {
    read_lef $sram_dir/lef/$cell.lef
  }
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty $lib
    }
  }
}

# A constraint that matches nothing is only a warning in the timer, so the
# messages of read_sdc are captured and any such warning stops the run.
proc read_constraints {{mode ""}} {
  global sdc_file
  set options {}
  if {$mode ne ""} {
    set ::SIGNOFF_MODE $mode
    set options [list -mode $mode]
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc {*}$options $sdc_file} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "reading $sdc_file failed: $result"
  }
  set unmatched [regexp -all -line -nocase {^.*(not found|matches nothing|no match).*$} $messages]
  if {$unmatched} {
    error "$unmatched constraint objects in $sdc_file match nothing"
  }
}

# With modes named, each mode's constraints are read into it, and every mode
# is timed at every corner as a scene of its own (func_slow, shift_fast).
# Without, the constraints are read once, in the mode that they choose.
proc open_stage {name {corners slow} {modes {}}} {
  global build_dir signal_layers clock_layers layer_rc_script dont_use_cells
  read_kit $corners
  read_db $build_dir/$name.db
  if {[llength $modes]} {
    foreach mode $modes {
      set_mode $mode
    }
    foreach mode $modes {
      foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs]
      }
    }
    foreach mode $modes {
      read_constraints $mode
    }
    set_mode [lindex $modes 0]
  } else {
    read_constraints
  }
  source $layer_rc_script
  scale_estimates $corners $modes
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Sign-off times each corner at a multiple of the extracted capacitance, so
# the wire estimates of each scene are scaled alike. A session with one
# corner and no modes has a single scene, which takes that corner's values.
proc scale_estimates {corners modes} {
  global layer_rc_script corner_cap_scale
  set handle [open $layer_rc_script]
  set lines [split [read $handle] \n]
  close $handle
  set targets {}
  if {[llength $modes]} {
    foreach mode $modes {
      foreach corner $corners {
        lappend targets [list -corner ${mode}_$corner] [dict get $corner_cap_scale $corner]
      }
    }
  } elseif {[llength $corners] == 1} {
    lappend targets {} [dict get $corner_cap_scale $corners]
  }
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*-capacitance.*)$} $line -> command options]} continue
    set index [expr {[lsearch -exact $options -capacitance] + 1}]
    foreach {target factor} $targets {
      $command {*}[lreplace $options $index $index [expr {[lindex $options $index] * $factor}]] {*}$target
    }
  }
}

# Scenes of the session, for reports.
proc scene_names {} {
  lmap scene [sta::scenes] {$scene name}
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.db
  write_def $build_dir/$name.def
}

proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc timing_summary {label} {
  puts "$label: wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.2f [sta::total_negative_slack -max]] ns"
  if {[llength [sta::scenes]] < 2} return
  foreach scene [scene_names] {
    puts [format "  %-12s setup %8.3f %10.2f   hold %8.3f %10.2f" $scene \
      [sta::worst_slack -corner $scene -max] [sta::total_negative_slack -corner $scene -max] \
      [sta::worst_slack -corner $scene -min] [sta::total_negative_slack -corner $scene -min]]
  }
}

# Clock pins of the registers of a clock. SRAMs are timed as registers and
# are left out.
proc register_clock_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {![[$inst getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}
