# Standalone constraints of one mode

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# Read the sign-off's own parasitics of this corner before the constraints, and
# count the budgets from the register that sign-off counted them from at this
# corner in this mode. The session's own search for the mean arrival picked
# another register within 0.01 ps of the mean in the slice of release 1.1,
# whose early and late arrivals spread differently, and timed the slice's
# inputs about 4.5 ps better than sign-off (runs/handoff_3.rst).
# HANDOFF_OWN_REFERENCE = 1 keeps that search, only to show the hand-off check
# rejecting its result.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
if {[info exists ::env(HANDOFF_OWN_REFERENCE)] && $::env(HANDOFF_OWN_REFERENCE) eq "1"} {
    read_sdc $::env(HANDOFF_SDC)
    puts "sdc: budgets count from [get_full_name [lindex [at_mean_arrival clk] end]], this session's own pick"
} else {
    source [file join [file dirname [info script]] signoff_reference.tcl]
    set session_sdc $::env(HANDOFF_OUT).session
    set name [write_signoff_reference_sdc $::env(HANDOFF_SDC) $::env(HANDOFF_SIGNOFF_TIMING) $session_sdc]
    read_sdc $session_sdc
    file delete $session_sdc
    puts "sdc: budgets count from $name, sign-off's at this corner"
}

# Write every constraint as numbers on named objects, with the units first
set written $::env(HANDOFF_OUT).written
write_sdc -digits 4 $written
set source [open $written]
set text [read $source]
close $source
set target [open $::env(HANDOFF_OUT) w]
puts $target "set_units -time ps -capacitance fF"
puts -nonewline $target $text
close $target
file delete $written
puts "sdc: [file tail $::env(HANDOFF_OUT)] written"
