# Scan chain stitching by location

source [file join [file dirname [info script]] load.tcl]
open_stage 4_global_place

set block [ord::get_db_block]

# Collect the scan flops with their places, north first
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -real -decreasing -index 2 $flops]
set count [llength $flops]
puts "Scan: $count flops in $scan(chains) chains"

# Give each chain one band of equal count, and snake through it in lanes
proc band {items part parts} {
    set total [llength $items]
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    return [lrange $items $first $last]
}

set removed 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set order {}
    set lanes [band $flops $chain $scan(chains)]
    for {set lane 0} {$lane < $scan(lanes_per_chain)} {incr lane} {
        set members [band $lanes $lane $scan(lanes_per_chain)]
        # Run the first lane west from the spine edge and the last one back to it
        if {$lane % 2 == 0} {
            set members [lsort -real -decreasing -index 1 $members]
        } else {
            set members [lsort -real -increasing -index 1 $members]
        }
        lappend order {*}$members
    }

    # Thread the chain from its scan input through every flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach item $order {
        set flop [lindex $item 0]
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }

    # Drive the scan output from the last flop, and drop what tied it low
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach pin [$old_net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            break
        }
        set next_net NULL
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set next_net [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        incr removed
        set old_net $next_net
    }
    puts "Scan: chain $chain has [llength $order] flops"
}
puts "Scan: $removed cells that tied the scan outputs removed"

check_constraints
estimate_parasitics -placement
report_stage 5_scan_stitch
save_stage 5_scan_stitch
