# Delay cell loads and slews

set database $::env(DELAY_DB)
set sdc_file $::env(DELAY_SDC)
set spef_folder $::env(DELAY_SPEF)
set out_file $::env(DELAY_OUT)
set load_limit $::env(DELAY_LOAD_LIMIT)
set slew_limit $::env(DELAY_SLEW_LIMIT)
set platform $::env(PLATFORM_DIR)
set corners {SS FF}

# Stop on a missing input
set inputs [list $database $sdc_file]
foreach corner $corners {
    lappend inputs [file join $spef_folder $corner.spef]
}
foreach file $inputs {
    if {![file readable $file]} {
        error "delay cells: $file is missing"
    }
}

# Read both corners
define_corners {*}$corners
foreach corner $corners {
    foreach vt {LVT SLVT RVT} {
        foreach group {AO OA SIMPLE INVBUF SEQ} {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
                read_liberty -corner $corner $file
            }
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner $corners {
    puts "delay cells: reading [file join $spef_folder $corner.spef] at $corner"
    read_spef -corner $corner [file join $spef_folder $corner.spef]
}

# Find the delay cells
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
        lappend cells $inst
    }
}
if {[llength $cells] == 0} {
    error "delay cells: $database holds no HB cell"
}
puts "delay cells: [llength $cells] HB cells in [$block getName]"

# Largest slew at a pin, rise or fall
proc worst_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner $pin]
    set worst 0.0
    foreach {all low high} [regexp -all -inline {([-0-9.]+):([-0-9.]+)} $text] {
        set worst [expr {max($worst, $high)}]
    }
    return $worst
}

# Measure every cell at both corners
set out [open $out_file w]
puts $out [join {instance cell corner load_fF input_slew_ps output_slew_ps} \t]
set worst [dict create]
foreach corner $corners {
    dict set worst $corner [dict create load {0 ""} input {0 ""} output {0 ""}]
}
foreach inst $cells {
    set name [$inst getName]
    set net [[$inst findITerm Y] getNet]
    foreach corner $corners {
        with_output_to_variable text [list report_net -corner $corner -digits 4 [$net getName]]
        if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text all low high]} {
            error "delay cells: no load read for $name at $corner"
        }
        set load [expr {$high eq "" ? $low : $high}]
        set input [worst_slew [get_pins $name/A] $corner]
        set output [worst_slew [get_pins $name/Y] $corner]
        puts $out [join [list $name [[$inst getMaster] getName] $corner $load $input $output] \t]
        foreach {key value} [list load $load input $input output $output] {
            if {$value > [lindex [dict get $worst $corner $key] 0]} {
                dict set worst $corner $key [list $value $name]
            }
        }
    }
}
close $out
puts "delay cells: wrote $out_file"

# Hold the worst figures to the tables' last index
set failed 0
foreach corner $corners {
    lassign [dict get $worst $corner load] load load_cell
    lassign [dict get $worst $corner input] input input_cell
    lassign [dict get $worst $corner output] output output_cell
    puts [format "delay cells: %s: load at most %.2f fF (%s), input slew at most %.1f ps (%s), output slew at most %.1f ps (%s)" \
        $corner $load $load_cell $input $input_cell $output $output_cell]
    if {$load > $load_limit || $input > $slew_limit || $output > $slew_limit} {
        set failed 1
    }
}
if {$failed} {
    puts "delay cells: FAIL, a figure lies beyond the tables ($load_limit fF, $slew_limit ps)"
    exit 1
}
puts "delay cells: PASS within the tables ($load_limit fF, $slew_limit ps)"
