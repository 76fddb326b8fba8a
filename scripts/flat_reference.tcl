# Reference register of the port budgets

# Count the budgets from the register that the level's sign-off chose. In the flat design this timer's
# at_mean_arrival averages over the slices' registers too and picks one of them. The project's SDCs keep
# the choice in the variable outside, so a write trace on it replaces the pin.
proc hold_reference_register {record} {
    set line [lindex [split [exec grep -P {^reference\t} $record] \n] 0]
    lassign [split $line \t] - clock name
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "reference register $name of $record is not in this design"
    }
    trace add variable ::outside write [list replace_reference $clock $pin]
}

proc replace_reference {clock pin name index operation} {
    upvar 1 $name outside
    set at [lsearch -exact $outside -reference_pin]
    set chosen [expr {$at < 0 ? "none" : [get_full_name [lindex $outside $at+1]]}]
    puts "reference: [get_full_name $pin] from the sign-off, in place of $chosen"
    set outside [list -clock $clock -reference_pin $pin]
}
