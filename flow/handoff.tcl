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
