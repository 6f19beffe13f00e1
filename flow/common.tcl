source [file join [file dirname [info script]] settings.tcl]

# A fault case overrides some settings, and the flow must then stop.
if {[info exists ::env(FLOW_OVERRIDES)]} {
  source $::env(FLOW_OVERRIDES)
}

# One corner is read as the default one. With several, each corner gets its
# own Liberty files, named by the lists slow_libs and fast_libs.
proc read_kit {{corners slow}} {
  global tech_lef cell_lef sram_dir macro_cells threads
  set_thread_count $threads
  read_lef $tech_lef
  read_lef $cell_lef
  foreach cell $macro_cells {
    read_lef $sram_dir/lef/$cell.lef
  }
  if {[llength $corners] == 1} {
    foreach lib [set ::[lindex $corners 0]_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# A constraint that matches nothing is only a warning in the timer, so the
# messages of read_sdc are captured and any such warning stops the run.
proc read_constraints {} {
  global sdc_file layer_rc_script dont_use_cells
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc_file} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "reading $sdc_file failed: $result"
  }
  set unmatched [regexp -all -line -nocase {^.*(not found|matches nothing|no match).*$} $messages]
  if {$unmatched} {
    error "$unmatched constraint objects in $sdc_file match nothing"
  }

  source $layer_rc_script
  set_dont_use $dont_use_cells
}

proc open_stage {name {corners slow}} {
  global build_dir signal_layers clock_layers
  read_kit $corners
  read_db $build_dir/$name.db
  read_constraints
  set_routing_layers -signal $signal_layers -clock $clock_layers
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
}
