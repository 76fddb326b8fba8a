# Flat design of the top and its slices

set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set parasitics $::env(FLAT_PARASITICS)
set clocks $::env(FLAT_CLOCKS)
set record $::env(FLAT_TOP_TIMING)/$mode/$corner/sta.tsv
set_thread_count $::env(LAYOUT_THREADS)
file mkdir $out_dir

# Stop at once on a missing input, before the long reads
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) \
    constraints/mdf_top.$mode.sdc]
if {$clocks eq "propagated"} {
    lappend inputs $record
}
foreach file $inputs {
    if {![file readable $file]} {
        error "flat: $file is missing"
    }
}
puts "flat: $mode at $corner, parasitics $parasitics, clocks $clocks"

source scripts/flat_libraries.tcl
source scripts/flat_reference.tcl

# Link both levels
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mdf_top
set slices [lsort [lmap cell [get_cells u_slice_*] {get_full_name $cell}]]
if {[llength $slices] != 8} {
    error "flat: found [llength $slices] slice instances, expected 8"
}
puts "flat: [llength [get_cells -hierarchical *]] cells, slices $slices"

# Annotate the top and every slice copy
proc read_parasitics {slices} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(FLAT_SLICE_SPEF)
    }
}
read_parasitics $slices

# Apply the top's constraints of the mode. Ideal clocks serve only a slice without its tree,
# whose one clock net would otherwise be timed as a wire to every register.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
if {$::clock_tree_built} {
    hold_reference_register $record
}
source constraints/mdf_top.$mode.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Widen the derate on the SRAM macros, as the slice constraints do, because their view is typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Read the parasitics again, because loads set after the first timing are not seen until then
read_parasitics $slices

# Stop where a driver with loads has no parasitics, as a SPEF of another netlist would leave it
report_parasitic_annotation -report_unannotated > $out_dir/annotation.rpt
set bare {}
foreach line [split [exec grep -E {^ +[^ ]+$} $out_dir/annotation.rpt] \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {![llength $pin] || [$pin net] eq "NULL"} {
        continue
    }
    set iterator [[$pin net] connected_pin_iterator]
    set count 0
    while {[$iterator has_next]} {
        $iterator next
        incr count
    }
    $iterator finish
    if {$count > 1} {
        lappend bare [get_full_name $pin]
    }
}
if {[llength $bare]} {
    error "flat: [llength $bare] drivers with loads have no parasitics, such as [lrange $bare 0 4]"
}
puts "flat: every driver with loads has parasitics"

