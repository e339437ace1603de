# parasitics in place
# A driver without a load has nothing to annotate (the unused read bits of a macro), and every other must be.
proc require_wires {} {
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
            ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "cannot read the annotation report: $annotation"
    }
    set bare {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "cannot find the unannotated driver $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] loaded drivers have no parasitics (such as [lindex $bare 0]), so the port budgets would count from a pin chosen on bare wires"
    }
}

# references as the constraints set them
proc note_reference {command operation} {
    set at [lsearch -exact $command -clock]
    if {$at < 0} return
    set clock [lindex $command $at+1]
    set at [lsearch -exact $command -reference_pin]
    set pin [expr {$at < 0 ? "" : [get_full_name [lindex $command $at+1]]}]
    dict lappend ::port_references [list $::port_reference_mode $clock] $pin
}

proc read_port_constraints {modes} {
    set ::clock_tree_built 1
    set ::port_references {}
    foreach command {set_input_delay set_output_delay} {
        trace add execution $command enter note_reference
    }
    try {
        foreach {mode sdc} $modes {
            set_mode $mode
            set ::port_reference_mode $mode
            read_constraints $sdc
            set_propagated_clock [all_clocks]
        }
    } finally {
        foreach command {set_input_delay set_output_delay} {
            trace remove execution $command enter note_reference
        }
    }
}

# constraints on extracted wires
# The helper of the constraints picks the reference pin of the port budgets from the clock arrivals that the
# session holds while the file is read. Read ahead of the parasitics, the pin is chosen on bare wires and lands
# 5 to 11 ps before the mean arrival, so a one-corner session reads or extracts its parasitics first and keeps
# the pin after later extractions, which report_port_reference then judges.
proc read_constraints_on_wires {modes} {
    require_wires
    read_port_constraints $modes
}

# rising arrival at a clock pin, early and late
proc clock_arrival {scene clock pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in $scene"
    }
    list $early $late
}

# mean arrival over the register clock pins, midway between early and late
# The SRAM clock pins are left out, as the port budgets' definition has it, and so are clock gates, which are no
# edge-triggered registers.
proc register_mean {scene clock} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        lassign [clock_arrival $scene $clock $pin] early late
        lappend times [expr {($early + $late) / 2}]
    }
    if {![llength $times]} {
        error "$clock reaches no register in $scene"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set nearest [tcl::mathfunc::min {*}[lmap time $times { expr {abs($time - $mean)} }]]
    list [llength $times] $mean $nearest
}

# Each reference pin against the mean of its clock at this corner. The limit applies beyond the nearest that any
# register pin comes to the mean, because rclk's 82 registers leave no pin within 7 ps of theirs.
proc report_port_reference {corner {limit 0.5}} {
    set lines {}
    set failures 0
    set means {}
    dict for {key pins} $::port_references {
        lassign $key mode clock
        set scene ${mode}_$corner
        set delays [llength $pins]
        set pins [lsort -unique [lsearch -all -inline -not -exact $pins ""]]
        if {![llength $pins]} {
            lappend lines "FAIL $clock delays of $mode at $corner count from the clock edge: none of its $delays port delay commands names a reference pin"
            incr failures
            continue
        }
        if {![dict exists $means $scene $clock]} {
            dict set means $scene $clock [register_mean $scene $clock]
        }
        lassign [dict get $means $scene $clock] count mean nearest
        foreach name $pins {
            lassign [clock_arrival $scene $clock [get_pins $name]] early late
            set arrival [expr {($early + $late) / 2}]
            set gap [expr {$arrival - $mean}]
            set verdict [expr {abs($gap) <= $nearest + $limit ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                incr failures
            }
            lappend lines [format "%s %s reference of %s at %s: %s arrives at %.2f ps (early %.2f, late %.2f), %+.2f ps from the mean of %d register clock pins (%.2f ps), the nearest pin %.2f ps from it, limit %.2f ps beyond that" \
                $verdict $clock $mode $corner $name $arrival $early $late $gap $count $mean $nearest $limit]
        }
    }
    if {![dict size $::port_references]} {
        lappend lines "FAIL no port delay was set at $corner"
        incr failures
    }
    puts [join $lines \n]
    list $failures $lines
}
