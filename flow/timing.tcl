source [file join [file dirname [info script]] common.tcl]

# Every mode at every corner, as sign-off times them. A stage from the clock
# tree on has propagated clocks and the fast corner, and a routed one
# extracted wires.
set stage $::env(FLOW_STAGE)
scan $stage %d number
set corners slow
if {$number >= 7} {
  set ::clock_tree_built 1
  set corners {slow fast}
}
open_stage $stage $corners {func shift}
if {$number >= 9} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/$stage.timing.spef
  read_spef $build_dir/$stage.timing.spef
} else {
  estimate_parasitics -placement
}

# SUMMARY
proc failing {scene kind} {
  sta::redirect_string_begin
  report_checks -scenes $scene -path_delay $kind -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1 -format end
  set text [sta::redirect_string_end]
  regexp -all -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+-[0-9.]+} $text
}

set report [open $build_dir/$stage.modes.rpt w]
puts $report [format "%-12s %10s %10s %8s %10s %10s %8s" scene "setup wns" "setup tns" failing \
  "hold wns" "hold tns" failing]
foreach scene [scene_names] {
  puts $report [format "%-12s %10.3f %10.2f %8d %10.3f %10.2f %8d" $scene \
    [sta::worst_slack -corner $scene -max] [sta::total_negative_slack -corner $scene -max] \
    [failing $scene max] \
    [sta::worst_slack -corner $scene -min] [sta::total_negative_slack -corner $scene -min] \
    [failing $scene min]]
  report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 > $build_dir/${stage}_${scene}_setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 > $build_dir/${stage}_${scene}_hold.rpt
}
close $report
puts [read [open $build_dir/$stage.modes.rpt]]
