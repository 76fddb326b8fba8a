# Extraction as sign-off reads it

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the platform's via resistance, which the technology LEF leaves out
set channel [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer resistance]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} {
    error "extract: no via resistance in the platform's setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
puts "extract: [file tail $::env(EXTRACT_DEF)] to [file tail $::env(EXTRACT_SPEF)] with $cuts cut resistances"
