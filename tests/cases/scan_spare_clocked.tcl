# Deliberate fault for the scan shift check: a spare flop's clock moves from its tie net to the core clock.
lassign $argv source target

set channel [open $source]
set text [read $channel]
close $channel

if {![regsub {(sg13g2_sdf\w+\s+spare_g\d+_\d+_flop_\d+\s*\(\s*\.CLK\()[^)]*\)} $text {\1clk)} text]} {
    error "no spare flop with a clock pin in $source"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
