# Scan flop swap

source [file join [file dirname [info script]] load.tcl]
open_stage 2_power

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $scan(enable_port)]
if {$scan_enable eq "NULL"} {
    error "no net on port $scan(enable_port)"
}

# Replace each plain flop by a scan flop of the same size and name
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $scan(plain_flop) [$master getName] -> size vt]} {
        continue
    }
    set scan_master [$db findMaster [format $scan(scan_flop) $size $vt]]
    if {$scan_master eq "NULL"} {
        error "no scan flop for [$master getName]"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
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
puts "Scan: $swapped flops swapped"

# Stop on any register left without scan
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $scan(clock_gate) [$master getName]]} {
        continue
    }
    if {[$master isSequential] && ![string match SDF* [$master getName]]} {
        error "register [$inst getName] ([$master getName]) has no scan twin"
    }
}

# Open every clock gate in shift: tie test enables to the scan enable
set gates 0
set tied 0
foreach inst [$block getInsts] {
    if {![regexp $scan(clock_gate) [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} {
        continue
    }
    set constant 1
    if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && ![string match TIE* [[[$pin getInst] getMaster] getName]]} {
                set constant 0
            }
        }
    }
    if {!$constant} {
        error "clock gate [$inst getName] has its test enable on [$net getName]"
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr tied
}
puts "Scan: $gates clock gates, $tied of them newly on $scan(enable_port)"

global_connect
save_stage 3_scan_swap
