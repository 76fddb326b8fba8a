# Scan chain stitching by location

source [file join [file dirname [info script]] load.tcl]
open_stage 4_global_place

set block [ord::get_db_block]
set hop_buffer [[ord::get_db] findMaster $scan(hop_buffer)]
set hop_limit [dbu $scan(hop_limit)]
set column_width [dbu $scan(column_width)]

# Collect the scan flops with their places, north first
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -real -decreasing -index 2 $flops]
puts "Scan: [llength $flops] flops in $scan(chains) chains"

proc part {items part parts} {
    set total [llength $items]
    set first [expr {$part * $total / $parts}]
    set last [expr {($part + 1) * $total / $parts - 1}]
    return [lrange $items $first $last]
}

# Order a lane in columns, west or east, running down and up in turn
proc snake {items direction} {
    global column_width
    set columns [dict create]
    foreach item $items {
        dict lappend columns [expr {[lindex $item 1] / $column_width}] $item
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
        set keys [lreverse $keys]
    }
    set order {}
    set down 1
    foreach key $keys {
        set column [lsort -real -index 2 [dict get $columns $key]]
        if {$down} {
            set column [lreverse $column]
        }
        lappend order {*}$column
        set down [expr {!$down}]
    }
    return $order
}

# Drive a scan hop from a flop, through a buffer beside it if the hop is long
proc hop {net from to_x to_y} {
    global block hop_buffer hop_limit buffers
    lassign [$from getLocation] x y
    if {abs($x - $to_x) + abs($y - $to_y) <= $hop_limit} {
        return $net
    }
    set name "scan_hop_[incr buffers]"
    set buffer [odb::dbInst_create $block $hop_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set hop_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $hop_net
    return $hop_net
}

set buffers 0
set removed 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    # Take one band of equal count, west along its upper half and back east along the lower
    set members [part $flops $chain $scan(chains)]
    set order [concat [snake [part $members 0 2] west] [snake [part $members 1 2] east]]

    # Thread the chain from its scan input through every flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set previous NULL
    foreach item $order {
        lassign $item flop x y
        if {$previous ne "NULL"} {
            set net [hop $net $previous $x $y]
        }
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
        set previous $flop
    }

    # Drive the scan output from the last flop, and drop what tied it low
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    set port_x [[$scan_out getBBox] xMin]
    set port_y [[$scan_out getBBox] yMin]
    set net [hop $net $previous $port_x $port_y]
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
puts "Scan: $buffers buffers on long hops, $removed cells that tied the scan outputs removed"

global_connect
check_constraints
estimate_parasitics -placement
report_stage 5_scan_stitch
save_stage 5_scan_stitch
