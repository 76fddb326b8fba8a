# Top layout session set-up

source [file dirname [info script]]/settings.tcl
set_thread_count $threads

proc read_libraries {} {
    global tech_lef cell_lefs slice_lef slow_libs slice_libs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $slice_lef
    foreach lib [concat $slow_libs $slice_libs] {
        read_liberty $lib
    }
}

proc set_timing_setup {} {
    global func_sdc platform dont_use
    read_sdc $func_sdc
    source $platform/setRC.tcl
    # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    set_dont_use $dont_use
}

proc load_stage {stage} {
    global build_dir
    read_libraries
    read_db $build_dir/$stage.odb
    set_timing_setup
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}
