source [file join [file dirname [info script]] .. flow common.tcl]

# KIT
# The ECO database is timed on the updated kit's copies.
if {[info exists ::env(ECO_KIT)] && $::env(ECO_KIT) ne ""} {
  set kit_dir $::env(ECO_KIT)
  set tech_lef $kit_dir/sg13g2_tech.lef
  set slow_libs [lreplace $slow_libs 0 0 $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib]
  set fast_libs [lreplace $fast_libs 0 0 $kit_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]
  set layer_rc_script $kit_dir/setRC.tcl
  set rcx_rules $kit_dir/IHP_rcx_patterns.rules
}
set build_dir $::env(PATCH_DIR)
set stage $::env(PATCH_STAGE)
set ::clock_tree_built 1
open_stage $stage {slow fast} $timing_modes

# PARASITICS BY CORNER
# Sign-off times each corner at its own multiple of the extracted capacitance, so each scene reads a
# scaled copy of one extraction.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$stage.timing.spef
foreach corner {slow fast} {
  set factor [dict get $corner_cap_scale $corner]
  puts [exec python3 [file join [file dirname [info script]] scale_spef.py] $build_dir/$stage.timing.spef \
    $build_dir/${stage}_$corner.spef $factor]
  foreach mode $timing_modes {
    read_spef -corner ${mode}_$corner $build_dir/${stage}_$corner.spef
  }
}

# SUMMARY
file delete $build_dir/$stage.paths.rpt
set report [open $build_dir/$stage.timing.rpt w]
puts $report [format "%-12s %10s %10s %10s %10s" scene "setup wns" "setup tns" "hold wns" "hold tns"]
foreach scene [scene_names] {
  puts $report [format "%-12s %10.3f %10.2f %10.3f %10.2f" $scene \
    [sta::worst_slack -corner $scene -max] [sta::total_negative_slack -corner $scene -max] \
    [sta::worst_slack -corner $scene -min] [sta::total_negative_slack -corner $scene -min]]
}

# WORST PATHS
# The three worst setup and hold paths of each scene, wherever they run
set handle [open $build_dir/$stage.worst.rpt w]
close $handle
foreach scene [scene_names] {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $scene -group_path_count 3 -fields {slew capacitance fanout} \
      -digits 3 >> $build_dir/$stage.worst.rpt
  }
}

# PATHS THROUGH THE PATCH
# Each patch net, or in the base the net that it replaces, with its worst setup and hold path.
if {[info exists ::env(PATCH_NETS)]} {
  set block [ord::get_db_block]
  puts $report ""
  puts $report [format "%-14s %-12s %10s %-12s %10s" net scene setup scene hold]
  foreach name [split [string trim [read [open $::env(PATCH_NETS)]]] \n] {
    if {[$block findNet $name] eq "NULL"} continue
    set pins [get_pins -of_objects [get_nets $name]]
    set worst_setup {}
    set worst_hold {}
    foreach scene [scene_names] {
      set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max -scenes $scene] 0] slack]
      set hold [get_property [lindex [find_timing_paths -through $pins -path_delay min -scenes $scene] 0] slack]
      if {$worst_setup eq "" || $setup < [lindex $worst_setup 1]} { set worst_setup [list $scene $setup] }
      if {$worst_hold eq "" || $hold < [lindex $worst_hold 1]} { set worst_hold [list $scene $hold] }
    }
    puts $report [format "%-14s %-12s %10.3f %-12s %10.3f" $name {*}$worst_setup {*}$worst_hold]
    report_checks -through $pins -path_delay max -scenes [lindex $worst_setup 0] -fields {slew capacitance fanout} \
      -digits 3 >> $build_dir/$stage.paths.rpt
  }
}

# ELECTRICAL LIMITS
# Slew, capacitance and fanout against Liberty's limits, on the same scaled parasitics, with each
# violating pin listed. PATCH_CAP_LIMIT (pF) sets a tighter capacitance limit on every net, only to see
# the check fail on a bad input.
if {[info exists ::env(PATCH_CAP_LIMIT)]} {
  set_max_capacitance $::env(PATCH_CAP_LIMIT) [current_design]
}
set limit_counts [dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count]]
puts $report ""
dict for {kind count} $limit_counts {
  puts $report [format "%-12s %d pins over the limit" $kind $count]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.limits.rpt
close $report
puts [read [open $build_dir/$stage.timing.rpt]]

# Every scene must meet setup and hold.
if {[info exists ::env(PATCH_MET)]} {
  foreach scene [scene_names] {
    foreach {kind side} {setup max hold min} {
      set slack [sta::worst_slack -corner $scene -$side]
      if {$slack < 0} {
        error [format "%s %s misses by %.3f ns" $scene $kind [expr {-$slack}]]
      }
    }
  }
  dict for {kind count} $limit_counts {
    if {$count > 0} {
      error "$count pins over the $kind limit (see $build_dir/$stage.limits.rpt)"
    }
  }
  puts "patch timing met in every scene, within every slew, capacitance and fanout limit"
}
