# Setup slack at SLVT cells

# Load the functional mode at SS with sign-off parasitics and propagated clocks
set ::env(FLAT_CORNER) SS
set ::env(FLAT_MODE) func
set ::env(FLAT_PARASITICS) extracted
set ::env(FLAT_CLOCKS) propagated
set ::env(FLAT_OUT) $::env(SLVT_OUT)
source scripts/flat_design.tcl

# Mark the cells that drive the clock network
set clock_cells [dict create]
foreach pin [get_pins -hierarchical -filter "direction == output"] {
    if {[$pin is_hierarchical]} {
        continue
    }
    if {[sta::is_clock $pin]} {
        dict set clock_cells [get_full_name [$pin instance]] 1
    }
}
puts "slvt: [dict size $clock_cells] cells drive the clock network"

# Write the worst setup slack through the output of each SLVT cell
set table [file join $::env(SLVT_OUT) slvt_slack.tsv]
set channel [open $table w]
puts $channel "instance\tcell\tlevel\tclock\tslack_ps"
set count 0
set physical 0
foreach cell [get_cells -hierarchical *] {
    set library_cell [$cell liberty_cell]
    if {$library_cell eq "NULL" || $library_cell eq ""} {
        continue
    }
    set master [get_name $library_cell]
    if {![string match *_ASAP7_75t_SL $master]} {
        continue
    }
    set name [get_full_name $cell]
    set level [expr {[regexp {^u_slice_\d+/} $name] ? "slice" : "top"}]
    # The timer gives seconds, and a huge value where no path passes
    set worst INF
    set outputs 0
    set iterator [$cell pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_driver]} {
            continue
        }
        incr outputs
        set slack [$pin slack max]
        if {abs($slack) < 1e-3 && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    $iterator finish
    if {$outputs == 0} {
        incr physical
        continue
    }
    if {$worst ne "INF"} {
        set worst [format %.1f [expr {$worst * 1e12}]]
    }
    puts $channel "$name\t$master\t$level\t[dict exists $clock_cells $name]\t$worst"
    incr count
}
close $channel
puts "slvt: $count SLVT cells written to $table, $physical without outputs left out"
