source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 7_cts {slow fast} $timing_modes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LAYER CAPACITY
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router writes its congestion report only when gcell edges overflow, so
# the report of an earlier route is removed before each one.
file delete $build_dir/grt_congestion.rpt
global_route -congestion_iterations $grt_congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/grt_congestion.rpt

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas

# TIMING ON GLOBAL ROUTES
# The reroute after a repair can lengthen nets that the repair did not touch,
# so repair runs again on the new routes while the slow corner is short of
# half its margin.
estimate_parasitics -global_routing
timing_summary "global route"
for {set round 1} {$round <= $grt_repair_rounds} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin {*}[tool_options repair_design]
  repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $max_utilization
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
  detailed_placement
  check_placement -verbose
  file delete $build_dir/grt_congestion.rpt
  global_route -end_incremental
  estimate_parasitics -global_routing
  timing_summary "global route, after repair round $round"
  if {[sta::worst_slack -max] >= $grt_setup_margin / 2} break
}

# REPORTS
write_global_route_segments $build_dir/grt_segments.txt
source [file join [file dirname [info script]] channel_report.tcl]
report_design_area

save_stage 8_grt
write_verilog $build_dir/8_grt.v
if {$overflow > $grt_overflow_limit} {
  error "global route ends with $overflow tracks of overflow"
}
