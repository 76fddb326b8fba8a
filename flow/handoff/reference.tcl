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

# Count the port delays from the register that sign-off counted them from at this corner
source [file join [file dirname [info script]] signoff_reference.tcl]
set session_sdc $::env(HANDOFF_OUT).sdc
set name [write_signoff_reference_sdc $::env(HANDOFF_SDC) $::env(HANDOFF_SIGNOFF_TIMING) $session_sdc]
read_sdc $session_sdc
with_output_to_variable text [list report_arrival -digits 3 [get_pins $name]]
set report [open $::env(HANDOFF_OUT).report w]
puts -nonewline $report $text
close $report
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
