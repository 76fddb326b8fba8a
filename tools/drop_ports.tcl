#!/usr/bin/env tclsh
# Netlist copy without some outputs

lassign $argv source top copy
set ports [lrange $argv 3 end]
if {$copy eq "" || ![llength $ports]} {
    puts stderr "usage: drop_ports.tcl NETLIST TOP COPY PORT.."
    exit 2
}

set channel [open $source]
set text [read $channel]
close $channel

# Take the ports off the module header
if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^)\]*)\\)\\s*;" $text -> list]} {
    puts stderr "drop_ports: no module $top in $source"
    exit 1
}
set names [lmap name [split [string range $text {*}$list] ,] { string trim $name }]
foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} {
        puts stderr "drop_ports: $top has no port $port"
        exit 1
    }
    set names [lreplace $names $at $at]
}
set text [string replace $text {*}$list [join $names ", "]]

# Turn their declarations into wires
foreach port $ports {
    set pattern "\\moutput(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
    if {![regsub $pattern $text "wire\\1 $port;" text]} {
        puts stderr "drop_ports: no output declaration of $port"
        exit 1
    }
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "drop_ports: $copy without [join $ports {, }]"
