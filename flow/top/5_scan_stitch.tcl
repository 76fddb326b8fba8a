# Top scan chain stitch

source [file dirname [info script]]/load.tcl
load_stage 4_global_place

set block [ord::get_db_block]
set top_edge [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove the constant drivers that the RTL left on an unstitched scan output
proc remove_drivers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set inputs {}
            foreach pin [$inst getITerms] {
                if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                    lappend inputs [$pin getNet]
                }
            }
            puts "scan: removing [[$inst getMaster] getName] [$inst getName] from [$net getName]"
            odb::dbInst_destroy $inst
            foreach input $inputs {
                if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                    remove_drivers $input
                }
            }
        }
    }
}

# Split the top's scan flops into a west and an east chain at the spine's middle
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
    }
}
set flops [lsort -real -index 0 $flops]
set half [expr {[llength $flops] / 2}]
set chain_flops([lindex $top_chains 0]) [lrange $flops 0 [expr {$half - 1}]]
set chain_flops([lindex $top_chains 1]) [lrange $flops $half end]

# Order each chain from north to south in bands of rows, snaking across each band
set band 2.7
foreach chain $top_chains {
    set keyed {}
    foreach flop $chain_flops($chain) {
        lassign $flop x y inst
        set band_index [expr {int(($top_edge - $y) / $band)}]
        set across [expr {$band_index % 2 ? -$x : $x}]
        lappend keyed [list $band_index $across $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0.0
    set last_location {}
    foreach item $ordered {
        set inst [lindex $item 2]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set location [$inst getLocation]
        if {$last_location ne ""} {
            set length [expr {$length + abs([lindex $location 0] - [lindex $last_location 0]) \
                + abs([lindex $location 1] - [lindex $last_location 1])}]
        }
        set last_location $location
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    remove_drivers $port_net
    $port connect $previous
    if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
        odb::dbNet_destroy $port_net
    }
    puts [format "scan: chain %d, scan_in\[%d\] to scan_out\[%d\], %d flops, %.0f um between flops" \
        $chain $chain $chain [llength $ordered] [ord::dbu_to_microns [expr {round($length)}]]]
}

# Stop on any scan flop left without a scan input
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        error "scan: [$inst getName] is on no chain"
    }
}

global_placement -incremental -density $place_density
save_stage 5_scan_stitch
