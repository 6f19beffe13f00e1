set tools [file dirname [file normalize [info script]]]
foreach name {EQ_GOLDEN EQ_KIND EQ_NETLIST EQ_HINTS EQ_DIR EQ_TOP EQ_LIBS EQ_REMOVED_PORTS EQ_CONSTANTS EQ_CLOCKS EQ_IGNORED EQ_BUDGET_S EQ_THREADS EQ_GOLDEN_X EQ_FINDINGS EQCHECK} {
    set [string tolower $name] $env($name)
}

# FOLDERS
# eqcheck refuses paths through links and inputs in its working folder, so the job runs in the real
# folder and reads copies one level below it.
file delete -force $eq_dir
file mkdir $eq_dir/in
set work [file normalize $eq_dir]
set work [exec realpath $work]

# The reference of the RTL has no scan outputs already; a golden netlist loses them as the candidate does.
set remove_ports [list [info nameofexecutable] $tools/remove_ports.tcl]
if {$eq_kind eq "reference"} {
    file copy $eq_golden $work/in/golden.v
    file copy $eq_golden.boxes $work/in/golden.v.boxes
    set golden_paths {['in/golden.v', 'in/golden.v.boxes']}
    set candidate_paths {['in/netlist.v', 'in/golden.v.boxes']}
    if {[file isdirectory $eq_hints]} {
        file copy $eq_hints $work/in/hints
    }
} else {
    exec {*}$remove_ports $eq_golden $work/in/golden.v {*}$eq_removed_ports
    set golden_paths {['in/golden.v']}
    set candidate_paths {['in/netlist.v']}
    set eq_golden_x free
}
exec {*}$remove_ports $eq_netlist $work/in/netlist.v {*}$eq_removed_ports

# UNDEFINED VALUES
# As 'gatesyn help ref' asks, an x, undriven net or full or parallel case of the RTL lets the netlist
# take any value there. Each such finding is listed, so that it can be cured in the RTL.
if {$eq_golden_x eq "auto"} {
    set channel [open $eq_findings]
    set findings [read $channel]
    close $channel
    set undefined [regexp -all -inline -line {^(?:x|undriven|full_case|parallel_case) .*$} $findings]
    set reads [regexp -all -inline -line {^warning .*can pass the end.*$} $findings]
    foreach line [concat $undefined $reads] {
        puts "reference finding: $line"
    }
    set eq_golden_x [expr {[llength $undefined] ? "dont_care" : "free"}]
    puts "golden_x: $eq_golden_x"
}

# JOB
proc yaml_list {items} {
    return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

set constants [lmap pair $eq_constants { string map {: ": "} $pair }]
set job [list \
    "input_paths:" \
    "  - $golden_paths" \
    "  - $candidate_paths" \
    "verilog_design1_top: '$eq_top'" \
    "verilog_design2_top: '$eq_top'" \
    "liberty_files: [yaml_list $eq_libs]" \
    "mode: replace" \
    "golden_x: $eq_golden_x" \
    "clock: [yaml_list $eq_clocks]" \
    "control_rule: off" \
    "constants: {[join $constants {, }]}" \
    "budget_wall_s: $eq_budget_s" \
    "threads: $eq_threads" \
    "report_json: report.json" \
    "log_file: eqcheck.log"]
if {$eq_kind eq "reference"} {
    lappend job "coarse_cells: true"
}
if {[file isdirectory $work/in/hints]} {
    lappend job {hints: ['in/hints']}
}
if {[llength $eq_ignored]} {
    lappend job "ignored_cells: [yaml_list $eq_ignored]"
}

set channel [open $work/job.yaml w]
puts $channel [join $job \n]
close $channel

# RUN
# Only exit 0 is a pass: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input.
cd $work
set start [clock seconds]
set status [catch {exec $eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    puts stderr "equivalence of $eq_netlist: not proved (exit $code), see $work/eqcheck.log"
    exit 1
}
puts "equivalence of $eq_netlist: proved in [expr {[clock seconds] - $start}] s"
