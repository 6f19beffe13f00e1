# Deliberate fault for the timing model check: the slow model as if clk reached every register 0.20 ns earlier.
lassign $argv source target
set shift 0.20

set channel [open $source]
set lines [split [read -nonewline $channel] \n]
close $channel

# Setup arcs of clk grow by the shift and hold arcs shrink by it. Other arcs stay.
set related ""
set offset ""
set inside 0
set changed 0
set result {}
foreach line $lines {
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related ""
    set offset ""
  }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line - related
  if {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising\s*;} $line - kind] && $related eq "clk"} {
    set offset [expr {$kind eq "setup" ? $shift : -$shift}]
  }
  if {$offset ne "" && [regexp {^\s*values\(} $line]} {
    set inside 1
  }
  if {$inside} {
    set quoted [regexp -all -inline {"[^"]*"} $line]
    foreach text $quoted {
      set values [lmap value [split [string trim $text \"] ,] {format %.5f [expr {$value + $offset}]}]
      set line [string map [list $text "\"[join $values ,]\""] $line]
    }
    incr changed
    if {[string match *)* $line]} {
      set inside 0
    }
  }
  lappend result $line
}
if {!$changed} {
  error "no setup or hold arc of clk in $source"
}

set channel [open $target w]
puts $channel [join $result \n]
close $channel
