# options that a tool adds to the hold repair, from an optional file
set hold_repair_options {}
if {[info exists ::env(HOLD_REPAIR_OPTIONS)] && $::env(HOLD_REPAIR_OPTIONS) ne ""} {
    source $::env(HOLD_REPAIR_OPTIONS)
}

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

proc linked_first {libs} {
    set first {}
    foreach lib $libs {
        foreach pattern $::fast_linked_libraries {
            if {[string match $pattern [file tail $lib]]} {
                lappend first $lib
            }
        }
    }
    return $first
}

proc open_corners {odb} {
    define_corners slow fast
    set fast [corner_libraries FF]
    set first [linked_first $fast]
    foreach lib $first {
        read_liberty -corner fast $lib
    }
    foreach lib [corner_libraries SS] {
        read_liberty -corner slow $lib
    }
    foreach lib $fast {
        if {$lib ni $first} {
            read_liberty -corner fast $lib
        }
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

# modes
# The routing and ECO stages time both modes as sign-off does: the functional one with scan_en and scan_mode
# held low as its constraints say, and scan shift on its own constraints, each at both corners. The macro
# views are read once and serve both corners.
set modes [list func $func_sdc shift $shift_sdc]

proc read_mode_constraints {} {
    foreach {mode sdc} $::modes {
        set_mode $mode
        read_constraints $sdc
        set_propagated_clock [all_clocks]
    }
}

proc open_modes {odb {constraints 1}} {
    set macro_count [llength $::macro_masters]
    set slow [corner_libraries SS]
    set fast_cells [lrange [corner_libraries FF] 0 end-$macro_count]
    set first [linked_first $fast_cells]
    foreach lib [concat $first $slow] {
        read_liberty $lib
    }
    foreach lib $fast_cells {
        if {$lib ni $first} {
            read_liberty $lib
        }
    }
    set fast [concat $fast_cells [lrange $slow end-[expr {$macro_count - 1}] end]]
    read_db $::build/$odb
    foreach {mode sdc} $::modes {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $slow
        define_scene ${mode}_fast -mode $mode -liberty $fast
    }
    if {$constraints} {
        read_mode_constraints
    }
    set_wire_values
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
}

# timing by mode
# One file per mode with its setup figures at the slow corner, hold at both, and the five worst paths of each
# kind, one line each.
proc worst_paths {scene side count} {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -group_path_count $count \
        -endpoint_path_count 1 -format summary -no_line_splits]
    set paths {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)$} [string trim $line] -> from to slack]} {
            lappend paths [list $slack $from $to]
        }
    }
    lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]
}

proc negative_sum {scene side} {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0 -format end -no_line_splits]
    set total 0.0
    foreach line [split $text \n] {
        if {[regexp {\s(-[0-9.]+)\s*\(VIOLATED\)$} $line -> slack]} {
            set total [expr {$total + $slack}]
        }
    }
    return $total
}

proc write_mode_reports {stage} {
    foreach {mode sdc} $::modes {
        set setup [worst_paths ${mode}_slow max 5]
        set hold_slow [worst_paths ${mode}_slow min 1]
        set hold [worst_paths ${mode}_fast min 5]
        if {![llength $setup] || ![llength $hold] || ![llength $hold_slow]} {
            error "$mode: no timed paths"
        }
        set report $::build/reports/${stage}_timing_$mode.txt
        set channel [open $report w]
        puts $channel "mode $mode ($sdc), extracted wires"
        puts $channel [format "setup WNS SS %.1f ps" [lindex $setup 0 0]]
        puts $channel [format "setup TNS SS %.1f ps" [negative_sum ${mode}_slow max]]
        puts $channel [format "hold WNS SS %.1f ps" [lindex $hold_slow 0 0]]
        puts $channel [format "hold WNS FF %.1f ps" [lindex $hold 0 0]]
        puts $channel [format "hold TNS FF %.1f ps" [negative_sum ${mode}_fast min]]
        puts $channel "\nworst setup paths at SS (startpoint, endpoint, slack in ps)"
        foreach path $setup {
            lassign $path slack from to
            puts $channel [format "%s %s %.1f" $from $to $slack]
        }
        puts $channel "\nworst hold paths at FF (startpoint, endpoint, slack in ps)"
        foreach path $hold {
            lassign $path slack from to
            puts $channel [format "%s %s %.1f" $from $to $slack]
        }
        close $channel
        puts [read [set channel [open $report]]][close $channel]
    }
}
