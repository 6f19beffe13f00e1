# Late arrivals are those of the slow corner and early ones those of the
# fast corner, derates included.
proc latency_row {label pins} {
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$late]] / [llength $late]}]
  format "%-34s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $label [llength $pins] \
    [tcl::mathfunc::min {*}$late] $mean [tcl::mathfunc::max {*}$late] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] [tcl::mathfunc::min {*}$early]
}

proc clock_pins_of {insts} {
  set pins {}
  foreach inst $insts {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set stage_name [expr {[info exists clock_report_stage] ? $clock_report_stage : "7_cts"}]
set report [open $build_dir/${stage_name}_clocks.rpt w]

# REGISTER LATENCY
puts $report [format "%-34s %6s %8s %8s %8s %8s %8s" "clock pins" count "slow min" mean max spread "fast min"]
foreach port $clock_ports {
  puts $report [latency_row "$port registers" [register_clock_pins $port]]
}

# PORT REGISTERS
# Registers that take an input port or drive an output port, by clock.
set input_ports [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] \
  "^([join $clock_ports |])\$"]
foreach port $clock_ports {
  set registers [all_registers -clock $port -edge_triggered -cells]
  set taking {}
  foreach name $input_ports {
    foreach pin [get_fanout -from [get_ports $name] -endpoints_only] {
      lappend taking [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set driving {}
  foreach output [all_outputs] {
    foreach pin [get_fanin -to $output -startpoints_only] {
      lappend driving [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set names [lmap cell $registers {get_full_name $cell}]
  foreach {label list} [list "$port input registers" $taking "$port output registers" $driving] {
    set members [lsort -unique [lmap name $list {expr {$name in $names ? $name : [continue]}}]]
    if {[llength $members]} {
      puts $report [latency_row $label [clock_pins_of [get_cells $members]]]
    }
  }
}

# SRAM PINS
puts $report ""
puts $report [format "%-34s %8s %8s %8s %10s %10s" "SRAM clock pin" "slow" "lead" "fast" "setup ns" "hold ns"]
foreach inst [macro_insts] {
  set name [$inst getName]
  set setup {}
  set hold {}
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e20} {
      lappend setup $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 1e20} {
      lappend hold $slack
    }
  }
  foreach pin $clock_pins {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set registers [register_clock_pins $clock]
    set late [lmap register $registers {get_property $register arrival_max_rise}]
    set mean [expr {[::tcl::mathop::+ {*}$late] / [llength $late]}]
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "%-34s %8.3f %8.3f %8.3f %10.3f %10.3f" [get_full_name $pin] $arrival \
      [expr {$mean - $arrival}] [get_property $pin arrival_min_rise] \
      [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
  }
}
close $report
puts [read [open $build_dir/${stage_name}_clocks.rpt]]

report_clock_latency > $build_dir/${stage_name}_latency.rpt
report_clock_skew > $build_dir/${stage_name}_skew.rpt
report_clock_skew -hold >> $build_dir/${stage_name}_skew.rpt
