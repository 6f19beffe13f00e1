source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 8_grt {slow fast} $timing_modes
set block [ord::get_db_block]

# FILL
# Filler cells go in before detailed routing, so the router sees them. Decap
# cells break the kit's Metal1 spacing rule, so they are left out.
filler_placement $fill_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [regexp -all {violation type} [read [open $build_dir/route_drc.rpt]]]
puts "router violations: $violations"
check_antennas -report_file $build_dir/route_antennas.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 9_route
write_verilog $build_dir/9_route.v

# TIMING ON EXTRACTED WIRES
# The timer sees the extracted wires only once they are read back as SPEF.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/9_route.spef
read_spef $build_dir/9_route.spef
timing_summary "routed, extracted"
report_design_area
report_wire_length -summary
# The repairs name their hold buffers hold*, so the final count takes in
# those of the tree stage and of the global route.
set dbu [$block getDbUnitsPerMicron]
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set report [open $build_dir/route_hold_buffers.rpt w]
puts $report [format "hold buffers %d, %.0f um2, %.2f%% of %.0f um2 of cells (limit %.0f%%)" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area [expr {100 * $hold_limit}]]
close $report
puts [read [open $build_dir/route_hold_buffers.rpt]]
if {$hold_area > $hold_limit * $cell_area} {
  error "hold buffers take [format %.1f [expr {100 * $hold_area / $cell_area}]]% of the cell area"
}

set clock_report_stage 9_route
source [file join [file dirname [info script]] clock_report.tcl]

if {$violations > 0} {
  error "$violations router violations remain"
}
