lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# MODULE HEADER
if {![regexp -indices {module\s+[\w$]+\s*\(([^;]*)\)\s*;} $text -> list]} {
    error "no module header in $source"
}
set names [regexp -all -inline {[^\s,]+} [string range $text {*}$list]]
set kept {}
foreach name $names {
    if {$name ni $ports} { lappend kept $name }
}
if {[llength $kept] != [llength $names] - [llength $ports]} {
    error "not every port of '$ports' is in the header of $source"
}
set text [string replace $text {*}$list "\n    [join $kept ",\n    "]"]

# DECLARATIONS
foreach port $ports {
    set pattern "(\\n\\s*)output(\\s+(?:\\\[\[^\\\]\]*\\\]\\s*)?)[string map {[ \\[ ] \\] $ \\$ . \\.} $port]\\s*;"
    if {![regsub $pattern $text "\\1wire\\2$port;" text]} {
        error "no output declaration of $port in $source"
    }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
