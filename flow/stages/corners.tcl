# Later stages time the slow and the fast corner in one session. The macros have one view, read into both.
proc corner_libraries {corner} {
    set libs {}
    foreach vt {RVT LVT SLVT} {
        lappend libs \
            $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
        lappend libs $::platform/lib/NLDM/$macro.lib
    }
    return $libs
}

proc open_corners {odb} {
    define_corners slow fast
    foreach lib [corner_libraries SS] {
        read_liberty -corner slow $lib
    }
    foreach lib [corner_libraries FF] {
        read_liberty -corner fast $lib
    }
    read_db $::build/$odb
    read_constraints $::func_sdc
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_wire_values
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
}

# stage timing report
proc write_timing_report {report} {
    report_worst_slack -max -digits 1 > $report
    report_tns -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_checks -path_delay max -group_path_count 20 -format summary >> $report
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 20 -format summary >> $report
    report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
}
