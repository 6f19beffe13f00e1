# Deliberate fault for the equivalence check: the netlist's pready output is inverted.
lassign $argv source target

set channel [open $source]
set text [read $channel]
close $channel

# Every connection of the port's net moves to a new net, so the logic inside is unchanged, and an
# inverter drives that net onto the port.
set count [regsub -all {\(\s*pready\s*\)} $text {(pready_fault)} text]
if {$count == 0} {
    error "pready has no connection in $source"
}
regsub {(\n\s*output\s+pready\s*;)} $text "\\1\n  wire pready_fault;\n  sg13g2_inv_1 fault_inverter (.A(pready_fault), .Y(pready));" text

set channel [open $target w]
puts -nonewline $channel $text
close $channel
