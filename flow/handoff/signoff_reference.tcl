# Budget reference of the sign-off

# Write a copy of a level's SDC that counts the port delays from the register that
# sign-off counted them from at this corner, named in sign-off's record, in place of
# the register that this session's own search for the mean arrival would pick. Several
# registers lie within 0.01 ps of the mean, and another one's early and late arrivals
# spread differently: at SS that read 678 input checks of the slice 2 to 5 ps better
# than sign-off. Returns the register's pin name.
proc write_signoff_reference_sdc {sdc record out} {
    set fields [split [exec grep -m1 -P "^reference\t" $record] \t]
    return [write_reference_sdc $sdc [lindex $fields 2] $out]
}

proc write_reference_sdc {sdc name out} {
    if {[llength [get_pins -quiet $name]] != 1} {
        error "reference: sign-off's register $name is not in the netlist"
    }
    set source [open $sdc]
    set text [read $source]
    close $source
    set ::reference_name $name
    set count [regsub -all {\[at_mean_arrival clk\]} $text {[signoff_reference clk]} text]
    if {$count != 1} {
        error "reference: $sdc calls at_mean_arrival $count times, not once"
    }
    set copy [open $out w]
    puts -nonewline $copy $text
    close $copy
    return $name
}

# The clock is propagated, as the sign-off's own call does once the tree is built
proc signoff_reference {clock} {
    set_propagated_clock [get_clocks $clock]
    return [list -clock $clock -reference_pin [get_pins $::reference_name]]
}
