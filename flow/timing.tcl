source [file join [file dirname [info script]] common.tcl]

# A stage from the clock tree on is timed with propagated clocks at both
# corners, and a routed one from extracted wires.
set stage $::env(FLOW_STAGE)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
scan $stage %d number
set corners slow
if {$number >= 7} {
  set ::clock_tree_built 1
  set corners {slow fast}
}
open_stage $stage $corners
if {$number >= 9} {
  extract_parasitics -ext_model_file $rcx_rules
} else {
  estimate_parasitics -placement
}

# SUMMARY
# With one corner the timer knows it by no name, so no corner is named.
proc corner_option {corner} {
  expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}
}

proc failing {corner kind} {
  sta::redirect_string_begin
  report_checks {*}[corner_option $corner] -path_delay $kind -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1 -format end
  set text [sta::redirect_string_end]
  regexp -all -line {^\S+ \(\S+\)\s+\S+\s+\S+\s+-[0-9.]+} $text
}

set report [open $build_dir/${stage}_$mode.timing.rpt w]
puts $report [format "%-6s %-6s %10s %10s %8s %10s %10s %8s" mode corner "setup wns" "setup tns" failing \
  "hold wns" "hold tns" failing]
foreach corner $corners {
  puts $report [format "%-6s %-6s %10.3f %10.2f %8d %10.3f %10.2f %8d" $mode $corner \
    [sta::worst_slack {*}[corner_option $corner] -max] \
    [sta::total_negative_slack {*}[corner_option $corner] -max] [failing $corner max] \
    [sta::worst_slack {*}[corner_option $corner] -min] \
    [sta::total_negative_slack {*}[corner_option $corner] -min] \
    [failing $corner min]]
}
close $report
puts [read [open $build_dir/${stage}_$mode.timing.rpt]]

foreach corner $corners {
  report_checks {*}[corner_option $corner] -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 > $build_dir/${stage}_${mode}_${corner}_setup.rpt
  report_checks {*}[corner_option $corner] -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 > $build_dir/${stage}_${mode}_${corner}_hold.rpt
}
