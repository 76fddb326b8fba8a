# Top scan flop swap

source [file dirname [info script]]/load.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Rebuild each top flop as the scan flop of the same drive, under the same name and fence
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_flops [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $scan_flops [[$inst getMaster] getName]]]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Stop on any flop that has no scan twin
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
        error "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
}

report_design_area
save_stage 2_scan_swap
