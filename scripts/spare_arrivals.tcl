# Clock arrival at the spare flops

foreach lef $::env(SPARES_LEFS) {
    read_lef $lef
}
foreach lib $::env(SPARES_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SPARES_NETLIST)
link_design $::env(SPARES_DESIGN)
read_spef $::env(SPARES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SPARES_SDC)

# Time the clock as built, whatever the SDC leaves ideal
set_propagated_clock [all_clocks]

# Write the late and early rising arrival at every spare flop's clock pin
set pins [get_pins -quiet spare_*/CLK]
if {[llength $pins] == 0} {
    error "spare arrivals: no spare flop clock pin in $::env(SPARES_DESIGN)"
}
set part $::env(SPARES_OUT).part
set table [open $part w]
puts $table "# $::env(SPARES_DESIGN) at $::env(SPARES_CORNER), $::env(SPARES_NETLIST), $::env(SPARES_SPEF)"
puts $table "pin\tnet\tdriver\tlate_ps\tearly_ps"
set timed 0
foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {$net eq "" ? "" : [get_full_name $net]}]
    set driver ""
    if {$net ne ""} {
        foreach source [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set driver [get_full_name [get_cells -of_objects $source]]
        }
    }
    set row [list [get_full_name $pin] $net_name $driver]
    foreach property {arrival_max_rise arrival_min_rise} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            lappend row [format %.2f $value]
        } else {
            lappend row ""
        }
    }
    if {[lindex $row 3] ne ""} {
        incr timed
    }
    puts $table [join $row \t]
}
close $table
file rename -force $part $::env(SPARES_OUT)
puts "spare arrivals: $::env(SPARES_DESIGN) at $::env(SPARES_CORNER), [llength $pins] spare flop clock pins, $timed with a clock arrival"
