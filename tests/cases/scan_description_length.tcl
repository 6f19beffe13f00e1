# Deliberate fault for the scan chain description check: the last flop of chain 1 is listed first in chain 2.
lassign $argv source target

set channel [open $source]
set lines [split [read -nonewline $channel] \n]
close $channel

# Headers and positions follow the move, so the description still reads as consistent and only its
# lengths are wrong.
set header_1 [lsearch -regexp $lines {^chain 1 }]
set header_2 [lsearch -regexp $lines {^chain 2 }]
set end [lsearch -start [expr {$header_2 + 1}] -regexp $lines {^chain }]
set last [expr {$header_2 - 1}]
if {$header_1 < 0 || $end < 0 || ![regexp {^flop \d+ (\S+) (\S+)$} [lindex $lines $last] - clock name]} {
  error "chains 1 to 3 not found in $source"
}
foreach index [list $header_1 $header_2] change {-1 1} {
  if {![regexp {^(chain .* length )(\d+)( lockups 0 segments \w+:)(\d+)$} [lindex $lines $index] - \
        head length middle count]} {
    error "chain at line [expr {$index + 1}] of $source has more than one clock"
  }
  lset lines $index "$head[expr {$length + $change}]$middle[expr {$count + $change}]"
}
for {set index [expr {$header_2 + 1}]} {$index < $end} {incr index} {
  regexp {^(\w+) (\d+) (.*)$} [lindex $lines $index] - kind position rest
  lset lines $index "$kind [expr {$position + 1}] $rest"
}
set lines [linsert $lines [expr {$header_2 + 1}] "flop 0 $clock $name"]
set lines [lreplace $lines $last $last]

set channel [open $target w]
puts $channel [join $lines \n]
close $channel
