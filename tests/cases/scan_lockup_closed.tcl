# Deliberate fault for the scan shift check: the lockup latch on the way back from pclk to clk never opens.
lassign $argv source target

set channel [open $source]
set text [read $channel]
close $channel

# The latch's enable moves to its own tie-high net, so it holds whatever it started with.
set latch scan_lockup_0_1
if {![regsub "(sg13g2_dllrq_1\\s+$latch\\s*\\(\[^;\]*\\.GATE_N\\()\[^)\]*\\)" $text "\\1${latch}_reset)" text]} {
    error "$latch has no enable in $source"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
