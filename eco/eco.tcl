source [file join [file dirname [info script]] .. flow common.tcl]

# UPDATED KIT
set kit_dir $::env(ECO_KIT)
set build_dir $::env(ECO_BUILD)
set tech_lef $kit_dir/sg13g2_tech.lef
set slow_libs [lreplace $slow_libs 0 0 $kit_dir/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [lreplace $fast_libs 0 0 $kit_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]
set layer_rc_script $kit_dir/setRC.tcl
set rcx_rules $kit_dir/IHP_rcx_patterns.rules
set withdrawn {sg13g2_dlygate* sg13g2_xor2_* sg13g2_xnor2_* sg13g2_and4_* sg13g2_nand4_* sg13g2_nor4_*}
# The delay cells are gone from the updated Liberty, so their pattern would match nothing.
set dont_use_cells [lsearch -all -inline -not $dont_use_cells sg13g2_dlygate*]

set ::clock_tree_built 1
open_stage 9_route {slow fast} $timing_modes
source $kit_dir/layer_caps.tcl
set block [ord::get_db_block]

# FROZEN PLACEMENT
set frozen [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  dict set frozen [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# FROZEN TIMING ON THE NEW KIT
# The withdrawn cells have no timing, so this reads only the paths around them.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_frozen.spef
read_spef $build_dir/eco_frozen.spef
timing_summary "frozen, new kit"

remove_fillers
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# REPLACEMENTS
# Each stage is a cell and its pins, each pin joined to the old cell's pin of
# that name or to the net between the stages. The last input (D of the
# four-input cells) takes the short path.
set recipes {
  sg13g2_xor2_1   {{sg13g2_nor2_1  {A A B B Y inner}}  {sg13g2_a21oi_1 {A1 A A2 B B1 inner Y X}}}
  sg13g2_xnor2_1  {{sg13g2_nand2_1 {A A B B Y inner}}  {sg13g2_o21ai_1 {A1 A A2 B B1 inner Y Y}}}
  sg13g2_and4_1   {{sg13g2_and3_1  {A A B B C C X inner}} {sg13g2_and2_1 {A inner B D X X}}}
  sg13g2_and4_2   {{sg13g2_and3_1  {A A B B C C X inner}} {sg13g2_and2_2 {A inner B D X X}}}
  sg13g2_nand4_1  {{sg13g2_and3_1  {A A B B C C X inner}} {sg13g2_nand2_1 {A inner B D Y Y}}}
  sg13g2_nor4_1   {{sg13g2_or3_1   {A A B B C C X inner}} {sg13g2_nor2_1 {A inner B D Y Y}}}
  sg13g2_nor4_2   {{sg13g2_or3_1   {A A B B C C X inner}} {sg13g2_nor2_2 {A inner B D Y Y}}}
  sg13g2_dlygate4sd1_1 {{sg13g2_buf_1 {A A X X}}}
  sg13g2_dlygate4sd2_1 {{sg13g2_buf_1 {A A X X}}}
  sg13g2_dlygate4sd3_1 {{sg13g2_buf_1 {A A X X}}}
}
set db [ord::get_db]
set replaced [dict create]
set added {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $recipes $master_name]} continue
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set stages [dict get $recipes $master_name]
  if {[llength $stages] > 1} {
    dict set nets inner [odb::dbNet_create $block ${name}_eco_net]
  }
  odb::dbInst_destroy $inst

  set index 0
  foreach stage $stages {
    lassign $stage cell pins
    set new [odb::dbInst_create $block [$db findMaster $cell] ${name}_eco$index]
    $new setOrient R0
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    foreach {pin source} $pins {
      set net [dict get $nets $source]
      if {$net ne "NULL"} {
        [$new findITerm $pin] connect $net
      }
    }
    lappend added $new
    set x [expr {$x + [[$new getMaster] getWidth]}]
    incr index
  }
  dict incr replaced $master_name
}
global_connect
dict for {cell count} $replaced {
  puts [format "replaced %5d %s" $count $cell]
}

# LEGALIZE NEW CELLS
# Every frozen cell whose size is unchanged is locked, so that only new and
# resized cells move. Macros and spare cells stay fixed throughout.
proc lock_frozen {status} {
  global block frozen
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name]} continue
    if {[lindex [dict get $frozen $name] 0] ne [$inst getMaster]} continue
    if {[$inst getPlacementStatus] in {LOCKED PLACED}} {
      $inst setPlacementStatus $status
    }
  }
}
lock_frozen LOCKED
detailed_placement
lock_frozen PLACED

# The new nets have no global route until the incremental session ends, and
# the estimates would give them no wire, so the session is closed and opened
# again here.
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing
timing_summary "cells replaced, global route"

# TEST CONTROL NETS
# Each mode holds scan_en and scan_mode constant, so the repair sees no slew on
# their buffer trees, which sign-off checks all the same. Slew and load are
# repaired with both ports free, and the modes' values are set again after.
proc repair_test_nets_free {} {
  global timing_modes repair_slew_margin repair_cap_margin
  set ports [get_ports {scan_en scan_mode}]
  foreach mode $timing_modes {
    set_mode $mode
    unset_case_analysis $ports
  }
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin {*}[tool_options repair_design]
  foreach mode $timing_modes {
    set_mode $mode
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] $ports
  }
  set_mode [lindex $timing_modes 0]
}

# REPAIR
# Delay cells are gone from the kit, so hold is mended with buffers only.
# Sign-off read the frozen layout 0.2 ns worse than the flow's extraction, and
# the replaced gates load wires that the estimates see only in part, so setup
# is repaired to a margin.
set eco_setup_margin 0.4
repair_test_nets_free
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
lock_frozen LOCKED
detailed_placement
lock_frozen PLACED
check_placement -verbose
estimate_parasitics -global_routing
timing_summary "repaired, global route"

# REROUTE
# Wires go from every net with a new, resized or moved cell on it, and the
# router draws them again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name]} {
    lassign [dict get $frozen $name] master x y orient
    if {$master eq [$inst getMaster] && [list $x $y] eq [$inst getLocation]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "wires removed from [dict size $touched] nets"
global_route -end_incremental

filler_placement $fill_cells
global_connect
check_placement -verbose

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set violations [regexp -all {violation type} [read [open $build_dir/eco_drc.rpt]]]
puts "router violations: $violations"
check_antennas -report_file $build_dir/eco_antennas.rpt
write_db $build_dir/eco_routed.db

# POST-ROUTE REPAIR
# A replaced gate, or a buffer tree on the updated kit's heavier wires, can come
# out on a longer wire than its global route, so slew, load and setup are
# repaired once more on the extracted wires, to the same margins. Only new and
# resized cells move, and the nets on changed cells are routed again.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_routed.spef
read_spef $build_dir/eco_routed.spef
timing_summary "routed, extracted"
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_test_nets_free
if {[sta::worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [dict get $routed $name] ne [list [$inst getMaster] {*}[$inst getLocation]]} {
    incr changed
  }
}
puts "post-route repair: $changed cells new or changed"
if {$changed == 0} {
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
} else {
  lock_frozen LOCKED
  detailed_placement
  lock_frozen PLACED
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "post-route repair: wires removed from [dict size $touched] nets"
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  set violations [regexp -all {violation type} [read [open $build_dir/eco_drc.rpt]]]
  puts "router violations after the post-route repair: $violations"
  check_antennas -report_file $build_dir/eco_antennas.rpt
}

write_db $build_dir/eco.db
write_def $build_dir/eco.def
write_verilog $build_dir/eco.v

# ECO CHECKS
# Spare cells must come through the kit update as they were built.
set spares_frozen [llength [lsearch -all -glob [dict keys $frozen] spare_*]]
set spares_kept 0
set spares_changed 0
foreach name [dict keys $frozen] {
  if {![string match spare_* $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  incr spares_kept
  lassign [dict get $frozen $name] master x y orient
  if {$master ne [$inst getMaster] || [list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr spares_changed
  }
}
set spares_now [llength [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? 1 : [continue]}}]]

set banned 0
set kept 0
set moved 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach pattern $withdrawn {
    if {[string match $pattern $master_name]} {
      incr banned
    }
  }
  set name [$inst getName]
  if {![dict exists $frozen $name]} continue
  incr kept
  lassign [dict get $frozen $name] master x y orient
  if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set unmoved [expr {double($kept - $moved) / $kept}]
set report [open $build_dir/eco_checks.rpt w]
puts $report [format "withdrawn cells left %d" $banned]
puts $report [format "frozen cells kept %d, moved %d, unmoved %.2f%% (at least 90%%)" $kept $moved [expr {100 * $unmoved}]]
puts $report [format "router violations %d" $violations]
puts $report [format "spare cells before %d, after %d, kept %d, replaced or moved %d" \
  $spares_frozen $spares_now $spares_kept $spares_changed]
close $report
puts [read [open $build_dir/eco_checks.rpt]]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
timing_summary "ECO, extracted"
report_design_area

if {$spares_changed > 0 || $spares_kept != $spares_frozen || $spares_now != $spares_frozen} {
  error "the ECO keeps $spares_kept of $spares_frozen spare cells in place, with $spares_now spares now"
}
if {$banned > 0 || $unmoved < 0.9 || $violations > 0} {
  error "the ECO leaves $banned withdrawn cells, [format %.1f [expr {100 * $unmoved}]]% of frozen cells unmoved and $violations router violations"
}
