set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
source $settings

proc fail {message} {
  puts "FAIL timing model: $message"
  exit 1
}

foreach name {CHECK_LIB CHECK_NETLIST CHECK_BLOCK_TSV CHECK_OUT CHECK_TOLERANCE CHECK_PERIOD CHECK_INPUT_DELAY} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set model_lib $::env(CHECK_LIB)
set block_tsv $::env(CHECK_BLOCK_TSV)
set out_dir $::env(CHECK_OUT)
set tolerance $::env(CHECK_TOLERANCE)
foreach path [list $model_lib $::env(CHECK_NETLIST) $block_tsv] {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}
file mkdir $out_dir

# BLOCK FIGURES
# The sign-off run's own worst setup slack from each drop-bus and request input, its mean clock
# arrival at the registers, which the port delays count from, and the cell that drives each port.
set block_slack [dict create]
set latency ""
set drivers [dict create]
set handle [open $block_tsv]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference" && [lindex $fields 1] eq "clk"} {
    set latency [lindex $fields end]
  }
  if {[lrange $fields 0 1] eq {sdc set_driving_cell}} {
    set options [dict create]
    foreach {option value} [lrange $fields 2 end-1] {
      dict set options $option $value
    }
    if {![regexp {^ports:(.+)$} [lindex $fields end] - port] || ![dict exists $options -lib_cell]} {
      fail "unreadable driving cell line in [file tail $block_tsv]: [join $fields { }]"
    }
    dict set drivers $port [dict filter $options key -lib_cell -pin]
  }
  if {[lrange $fields 0 2] ne {slack max setup}} continue
  set start [lindex $fields 6]
  if {![regexp {^(drop_\w+|ds3_\d_req)} $start]} continue
  set slack [lindex $fields 4]
  if {![dict exists $block_slack $start] || $slack < [dict get $block_slack $start]} {
    dict set block_slack $start $slack
  }
}
close $handle
if {![dict size $block_slack]} {
  fail "no setup slack from a drop-bus or request input in [file tail $block_tsv]"
}
if {![string is double -strict $latency]} {
  fail "no mean clock arrival of clk in [file tail $block_tsv]"
}

# TOP AROUND THE MODEL
# A top with the block's ports, each tied straight to the model's pin.
set handle [open $::env(CHECK_NETLIST)]
set header [read $handle 20000]
close $handle
set ports {}
set declarations {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);} $header] {
  lappend ports $name
  lappend declarations "  $direction $range $name;"
}
if {"clk" ni $ports || "drop_data" ni $ports} {
  fail "no port list in [file tail $::env(CHECK_NETLIST)]"
}
set wrapper [open $out_dir/model_top.v w]
puts $wrapper "module model_top ([join $ports {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $top u_block ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# Only the cells' Liberty, for the input drivers: the SRAMs are inside the model.
read_liberty [expr {[info exists ::env(CHECK_CELL_LIB)] ? $::env(CHECK_CELL_LIB) : [lindex $slow_libs 0]}]
read_liberty $model_lib
read_verilog $out_dir/model_top.v
link_design model_top

# CLOCK AND PORT BUDGETS
# The model's setup arcs hold the block's tree from its clock pin, and the timer adds nothing for the
# clock tree path arcs. Sign-off's mean arrival counts from the input of the cell that the constraints
# put on clk, whose delay and slew move every register by about 0.16 ns at the slow corner. The top
# therefore drives clk and the inputs with the cells of the sign-off run, so the budget and the
# model's clock start from the same point.
create_clock -name clk -period $::env(CHECK_PERIOD) [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_propagated_clock [get_clocks clk]
foreach port [get_ports {clk drop_* ds3_*_req}] {
  set name [get_full_name $port]
  if {![dict exists $drivers $name]} {
    fail "no driving cell of $name in [file tail $block_tsv]"
  }
  if {[catch {set_driving_cell {*}[dict get $drivers $name] $port} message]} {
    fail "driving cell of $name: $message"
  }
}
set inputs [get_ports {drop_* ds3_*_req}]
set_input_delay -clock clk -max [expr {$::env(CHECK_INPUT_DELAY) + $latency}] $inputs

# COMPARISON
set report [open $out_dir/model_check.rpt w]
puts $report [format "%-14s %10s %10s %10s" input block model difference]
set worst 0.0
foreach start [lsort [dict keys $block_slack]] {
  set path [find_timing_paths -from [get_ports $start] -path_delay max]
  if {![llength $path]} {
    fail "the model has no setup path from $start"
  }
  set model_slack [get_property [lindex $path 0] slack]
  set block [dict get $block_slack $start]
  set difference [expr {$model_slack - $block}]
  if {abs($difference) > abs($worst)} {
    set worst $difference
  }
  puts $report [format "%-14s %10.3f %10.3f %+10.3f" $start $block $model_slack $difference]
}
close $report
puts [string trimright [read [set handle [open $out_dir/model_check.rpt]]]]
close $handle

if {abs($worst) > $tolerance} {
  fail [format "the model's input slack differs from sign-off's by up to %+.3f ns (at most %.3f)" $worst $tolerance]
}
puts [format "PASS timing model: %d inputs, model slack within %+.3f ns of sign-off's (at most %.3f) in [file tail $model_lib]" \
  [dict size $block_slack] $worst $tolerance]
