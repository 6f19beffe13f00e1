# Deliberate fault for the scan chain description check: two neighbouring flops of chain 3 trade places.
lassign $argv source target

set channel [open $source]
set lines [split [read -nonewline $channel] \n]
close $channel

# The positions stay in order, so the description still reads as consistent.
set chain ""
set index -1
foreach line $lines {
  incr index
  if {[regexp {^chain (\d+) } $line - chain]} continue
  if {$chain == 3 && [regexp {^flop 600 (\S+) (\S+)$} $line - clock name]} break
}
if {![regexp {^flop 601 (\S+) (\S+)$} [lindex $lines [expr {$index + 1}]] - next_clock next_name]} {
  error "chain 3 has no flops at positions 600 and 601 in $source"
}
lset lines $index "flop 600 $next_clock $next_name"
lset lines [expr {$index + 1}] "flop 601 $clock $name"

set channel [open $target w]
puts $channel [join $lines \n]
close $channel
