# Clock arrival at a level's budget reference

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Count the port delays from the register that sign-off counted them from at this
# corner. Several registers lie within 0.01 ps of the mean arrival, and a session
# may pick another one, whose early and late arrivals spread differently: at SS
# that read 678 input checks of the slice 2 to 5 ps better than sign-off.
set fields [split [exec grep -m1 -P "^reference\t" $::env(HANDOFF_SIGNOFF_TIMING)] \t]
set name [lindex $fields 2]
if {[llength [get_pins -quiet $name]] != 1} {
    error "reference: sign-off's register $name is not in the netlist"
}
set source [open $::env(HANDOFF_SDC)]
set text [read $source]
close $source
# The clock is propagated, as the sign-off's own call does once the tree is built
proc signoff_reference {clock} {
    set_propagated_clock [get_clocks $clock]
    return [list -clock $clock -reference_pin [get_pins $::reference_name]]
}
set ::reference_name $name
set count [regsub -all {\[at_mean_arrival clk\]} $text {[signoff_reference clk]} text]
if {$count != 1} {
    error "reference: $::env(HANDOFF_SDC) calls at_mean_arrival $count times, not once"
}
set session_sdc $::env(HANDOFF_OUT).sdc
set copy [open $session_sdc w]
puts -nonewline $copy $text
close $copy
read_sdc $session_sdc
report_arrival -digits 3 [get_pins $name] > $::env(HANDOFF_OUT).report
set source [open $::env(HANDOFF_OUT).report]
set text [read $source]
close $source
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "reference: no rising clock arrival at $name"
}
set table [open $::env(HANDOFF_OUT) w]
puts $table "register\tearly_ps\tlate_ps"
puts $table "$name\t$early\t$late"
close $table
puts "reference: $name clocked at $early to $late ps"

# Write each port's worst setup and hold slack in the whole level, on the same
# parasitics. Sign-off keeps one path for each end, so a port whose worst path
# ends where another start binds has no figure of its own there.
set part $::env(HANDOFF_OUT).ports.part
set table [open $part w]
puts $table "port\tdirection\tsetup_ps\thold_ps"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set row [list [get_full_name $port] [get_property $port direction]]
    foreach property {slack_max slack_min} {
        set slack [get_property $port $property]
        lappend row [expr {[string is double -strict $slack] ? [format %.3f $slack] : ""}]
    }
    puts $table [join $row \t]
}
close $table
file rename -force $part [file rootname $::env(HANDOFF_OUT)].ports.tsv
puts "reference: port slack of the whole level written"
