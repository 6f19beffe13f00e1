source [file join [file dirname [info script]] common.tcl]

open_stage 5_stitch

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that its load and drive
# are those of one known cell. Clock ports are left to the tree.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
estimate_parasitics -placement
# scan_en and scan_mode are held by case analysis in func, and still get
# their own buffer trees.
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
timing_summary "after repair_design"

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
estimate_parasitics -placement
timing_summary "after repair_timing"

source [file join [file dirname [info script]] spares.tcl]

# REPORTS
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 3 > $build_dir/resize_paths.rpt
report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
  -slack_max $report_slack -format end > $build_dir/resize_endpoints.rpt

# Endpoints by unit, the first level of the instance path. Scan data pins are
# counted apart, since func holds scan_en at 0 and they carry no func data.
set units [dict create]
set endpoints [open $build_dir/resize_endpoints.rpt]
while {[gets $endpoints line] >= 0} {
  if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} continue
  regexp {^[^./\[]+} [string map {\\ ""} $endpoint] unit
  if {[string match */SCD $endpoint]} {
    set unit "$unit (scan data)"
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack 0.0]
  }
  lassign [dict get $units $unit] count worst total
  if {$slack < 0} {
    incr count
    set total [expr {$total + $slack}]
  }
  dict set units $unit [list $count [expr {min($worst, $slack)}] $total]
}
close $endpoints
set report [open $build_dir/resize_units.rpt w]
puts $report [format "%-28s %8s %10s %10s" unit failing "worst ns" "tns ns"]
foreach unit [lsort -real -index {1 1} [lmap {key value} $units {list $key $value}]] {
  lassign $unit name figures
  lassign $figures count worst total
  puts $report [format "%-28s %8d %10.3f %10.2f" $name $count $worst $total]
}
close $report
puts [read [open $build_dir/resize_units.rpt]]

save_stage 6_resize
write_verilog $build_dir/6_resize.v
