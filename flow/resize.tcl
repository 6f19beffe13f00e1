source [file join [file dirname [info script]] common.tcl]

open_stage 5_stitch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATE CLONES
# A gate that feeds a widely spread bank sits early in the tree, with several
# levels of buffers below it, and its gating check loses that depth from the
# enable's cycle. Each gate is cloned so that one gate feeds at most one leaf
# cluster of nearby registers, and every copy is placed at the centre of its
# own registers. Clones share the enable and test enable of the gate.
proc split_sinks {sinks limit reach} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && $width + $height <= $reach} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set clusters [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {$count * ($clusters / 2) / $clusters}]
  concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit $reach] \
    [split_sinks [lrange $sorted $first end] $limit $reach]
}

proc centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

set gate_master [$db findMaster $clock_gate_cell]
set gates [lmap inst [$block getInsts] {expr {[$inst getMaster] eq $gate_master ? $inst : [continue]}}]
set clones 0
foreach gate $gates {
  set output [$gate findITerm $clock_gate_output]
  set gated [$output getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} continue
  set index 0
  foreach cluster [split_sinks $sinks $clock_gate_fanout [expr {int($clock_gate_reach * $dbu)}]] {
    lassign [centre $cluster] x y
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      $net setSigType [$gated getSigType]
      [$copy findITerm $clock_gate_output] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "[llength $gates] clock gates, $clones clones, each with at most $clock_gate_fanout registers within $clock_gate_reach um"
detailed_placement

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that its load and drive
# are those of one known cell. Clock ports are left to the tree.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
estimate_parasitics -placement
# scan_en and scan_mode are held by case analysis in func, and still get
# their own buffer trees.
repair_design {*}[tool_options repair_design]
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
