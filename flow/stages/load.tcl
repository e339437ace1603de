source flow/$::env(BLOCK)/setup.tcl
source flow/stages/read_constraints.tcl
set_thread_count $::env(THREADS)

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_physical_libraries {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform/lef/$macro.lef
    }
}

# The kit gives M8 and M9 no resistance, which stops the grid analysis.
proc set_wire_values {} {
    source $::platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_stage {odb} {
    read_db $::build/$odb
    read_libraries
    read_constraints $::func_sdc
    # The flow times the functional mode with the test controls free, so that shift paths and the test enables
    # are timed and repaired too.
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_wire_values
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
