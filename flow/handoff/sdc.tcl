# Standalone constraints of one mode

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# Read the sign-off's own parasitics before the constraints, so that the
# budgets' reference register is picked on the annotated tree. Where several
# registers lie within 0.01 ps of the mean arrival it may still be another
# one than sign-off's, whose early and late arrivals spread differently
# (the slice of release 1.1, runs/handoff_3.rst)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts "sdc: budgets count from [get_full_name [lindex [at_mean_arrival clk] end]]"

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
