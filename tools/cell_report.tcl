lassign $argv netlist macro_pattern clock_gate

set channel [open $netlist]
set text [read $channel]
close $channel

# INSTANCES
# A cell line reads 'CELL NAME (' with NAME escaped where it holds dots.
set units {}
array set count {}
set kinds {logic register macro clock_gate tie}
foreach {line cell name} [regexp -all -inline -line {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $text] {
    if {$cell in {module input output inout wire assign}} continue
    set path [split [string trimleft $name \\] .]
    set unit [expr {[llength $path] > 1 ? [regsub {\[\d+\]$} [lindex $path 0] {}] : "(top)"}]
    if {[llength $path] > 2 && [string match u_lane* $unit]} {
        set unit $unit.[regsub {\[\d+\]$} [lindex $path 1] {}]
    }
    switch -glob -- $cell {
        sg13g2_df* - sg13g2_sdf* { set kind register }
        sg13g2_dl* { set kind register }
        sg13g2_tie* { set kind tie }
        default {
            if {$cell eq $clock_gate} {
                set kind clock_gate
            } elseif {[string match $macro_pattern $cell]} {
                set kind macro
            } else {
                set kind logic
            }
        }
    }
    if {$unit ni $units} { lappend units $unit }
    foreach key [list $unit,$kind $unit,all total,$kind total,all] {
        incr count($key)
    }
}

# TABLE
set format "%-28s %8s %8s %8s %6s %6s %6s"
puts [format $format unit cells logic register macro gate tie]
foreach unit [list {*}[lsort $units] total] {
    set row [list $unit]
    foreach kind [list all {*}$kinds] {
        lappend row [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
    }
    puts [format $format {*}$row]
}
