source flow/stages/load.tcl
source flow/stages/corners.tcl
set ::clock_tree_built 1

# The ECO starts from the routed layout of release 1.0 in the flow's build folder, and everything it writes goes
# to its own folder. The patched copy of the sources holds its constraints.
set eco_build $::env(ECO_BUILD)
set step $::env(ECO_STEP)
set eco_modes [list func $eco_build/src/constraints/func.sdc shift $eco_build/src/constraints/shift.sdc]
file mkdir $eco_build/reports

# Every session times one corner only. With the slow and the fast libraries read into one session, the timer
# passes by the A to Y arcs of the fast library's XOR2 and XNOR2 cells, which the CRC logic is made of.
proc open_corner {odb corner} {
    set libs [corner_libraries $corner]
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $odb
    foreach {mode sdc} $::eco_modes {
        set_mode $mode
        define_scene ${mode}_$corner -mode $mode -liberty $libs
    }
    foreach {mode sdc} $::eco_modes {
        set_mode $mode
        read_constraints $sdc
        set_propagated_clock [all_clocks]
    }
    set_wire_values
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
}

proc worst_slack_of {corner side} {
    set worst 1e9
    foreach {mode sdc} $::eco_modes {
        set paths [worst_paths ${mode}_$corner $side 1]
        if {![llength $paths]} {
            error "$mode at $corner: no timed paths"
        }
        set worst [expr {min($worst, [lindex $paths 0 0])}]
    }
    return $worst
}

# setup and hold of both modes at one corner, five worst paths of each
proc write_corner_reports {stage corner} {
    foreach {mode sdc} $::eco_modes {
        set scene ${mode}_$corner
        set setup [worst_paths $scene max 5]
        set hold [worst_paths $scene min 5]
        if {![llength $setup] || ![llength $hold]} {
            error "$mode at $corner: no timed paths"
        }
        set report $::eco_build/reports/${stage}_timing_${corner}_$mode.txt
        set channel [open $report w]
        puts $channel "mode $mode ($sdc), corner $corner alone, extracted wires"
        puts $channel [format "setup WNS %s %.1f ps" $corner [lindex $setup 0 0]]
        puts $channel [format "setup TNS %s %.1f ps" $corner [negative_sum $scene max]]
        puts $channel [format "hold WNS %s %.1f ps" $corner [lindex $hold 0 0]]
        puts $channel [format "hold TNS %s %.1f ps" $corner [negative_sum $scene min]]
        puts $channel "\nworst setup paths (startpoint, endpoint, slack in ps)"
        foreach path $setup {
            lassign $path slack from to
            puts $channel [format "%s %s %.1f" $from $to $slack]
        }
        puts $channel "\nworst hold paths (startpoint, endpoint, slack in ps)"
        foreach path $hold {
            lassign $path slack from to
            puts $channel [format "%s %s %.1f" $from $to $slack]
        }
        close $channel
        puts [read [set channel [open $report]]][close $channel]
    }
}

# the changed cone, timed through the new gate
proc report_changed_paths {corner} {
    foreach {mode sdc} $::eco_modes {
        report_checks -scenes ${mode}_$corner -path_delay max -to $::event_pin -fields {slew cap} -digits 1
        report_checks -scenes ${mode}_$corner -path_delay min -to $::event_pin -digits 1
    }
}
set event_pin {u_reg_port.u_file.restart_event$_SDFF_PP0_/D}

# netlist queries
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc input_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc master_kind {inst} {
    regsub {x[0-9p]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} kind
    return $kind
}

# Hold and repair buffers and inverter pairs do not change the logic, so a net is followed back through them to
# the gate that makes its value.
proc logical_source {net} {
    while 1 {
        set inst [[driver_of $net] getInst]
        set kind [master_kind $inst]
        if {$kind in {BUF HB1 HB2 HB3 HB4}} {
            set net [input_net $inst A]
        } elseif {$kind eq "INV"} {
            set inner [input_net $inst A]
            set inner_inst [[driver_of $inner] getInst]
            if {[master_kind $inner_inst] ne "INV"} {
                return $net
            }
            set net [input_net $inner_inst A]
        } else {
            return $net
        }
    }
}

# the inputs of a two-input AND, and which of them comes from the given register output
proc and_inputs {net} {
    set gate [[driver_of $net] getInst]
    if {[master_kind $gate] ne "AND2"} {
        error "[$net getName] is driven by [[$gate getMaster] getName], not by an AND2"
    }
    list $gate [input_net $gate A] [input_net $gate B]
}

proc inverted_register {net register} {
    set source [[driver_of [logical_source $net]] getInst]
    if {[master_kind $source] ne "INV"} {
        return 0
    }
    set inner [logical_source [input_net $source A]]
    expr {[[driver_of $inner] getInst] eq $register}
}

proc register_output {net register} {
    expr {[[driver_of [logical_source $net]] getInst] eq $register}
}

proc cell_signature {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_signature {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc is_fill {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match FILLER* $master] || [string match DECAP* $master]}
}

proc snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} {
            dict set cells [$inst getName] [cell_signature $inst]
        }
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_signature $net]
        }
    }
    list $cells $nets
}

# Legalizes new and resized cells with every other cell locked, then routes again every net whose pins changed
# or whose cells moved or changed size.
proc place_and_route_changes {block cells_before nets_before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
                && [lrange [dict get $cells_before $name] 1 end] eq [lrange [cell_signature $inst] 1 end] \
                && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_signature $inst]} continue
        if {[is_fill $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
            dict set touched $name $net
        }
    }
    puts "eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::eco_build/reports/$::step.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter 64
    return [dict keys $touched]
}

# cells that changed master without moving, for the check of the start cells
proc resized_cells {block cells_before} {
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        set before [dict get $cells_before $name]
        if {[lindex $before 0] ne [[$inst getMaster] getName]} {
            lappend resized $name
        }
    }
    return $resized
}

proc append_lines {file lines} {
    set channel [open $file a]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

switch $step {
    edit {
        open_corner $build/12_finish.odb SS
        set block [ord::get_db_block]
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        puts "eco: release 1.0 at SS"
        report_changed_paths SS

        remove_fillers
        lassign [snapshot $block] cells_before nets_before
        global_route -start_incremental

        # registers of the change, by name
        set event [$block findInst {u_reg_port.u_file.restart_event$_SDFF_PP0_}]
        set restart [$block findInst {u_rx_link.restart_rx$_DFF_P_}]
        set running [$block findInst {u_rx_link.rx_running$_DFFE_PP_}]
        set rx_reset [$block findInst {u_rx_link.reset$_DFF_P_}]
        set file_reset [$block findInst {u_reg_port.u_file.reset$_DFF_P_}]
        foreach inst [list $event $restart $running $rx_reset $file_reset] {
            if {$inst eq "NULL"} {
                error "a register of the change is missing"
            }
        }

        # The event register takes AND2(restart_rx, not reset) in 1.0, with restart_rx made by an inverter on the
        # register's QN. That AND2 input is moved to the new term.
        lassign [and_inputs [logical_source [input_net $event D]]] event_gate event_a event_b
        set restart_pins {}
        foreach {pin net} [list A $event_a B $event_b] {
            if {[inverted_register $net $restart]} {
                lappend restart_pins $pin
            }
        }
        if {[llength $restart_pins] != 1} {
            error "[$event_gate getName]: restart_rx reaches $restart_pins, exactly one input expected"
        }
        set other [expr {$restart_pins eq "A" ? $event_b : $event_a}]
        if {![register_output $other $file_reset]} {
            error "[$event_gate getName]: the other input is not the register file's reset"
        }

        # restart_rx captures AND2(not reset, new_stream) of rx_link. The input that is not the reset is
        # new_stream of the current cycle, taken ahead of any buffer.
        lassign [and_inputs [logical_source [input_net $restart D]]] restart_gate restart_a restart_b
        set new_stream {}
        foreach net [list $restart_a $restart_b] {
            if {![register_output $net $rx_reset]} {
                lappend new_stream [logical_source $net]
            }
        }
        if {[llength $new_stream] != 1} {
            error "[$restart_gate getName]: new_stream not found beside the reset"
        }

        # rx_running has QN only. An inverter that already takes it gives the true value.
        set running_qn [$running findITerm QN]
        set running_net {}
        foreach iterm [[$running_qn getNet] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [master_kind $inst] eq "INV"} {
                set running_net [[$inst findITerm Y] getNet]
                break
            }
        }
        if {$running_net eq {}} {
            error "no inverter takes rx_running's QN"
        }

        # edit
        set tech [ord::get_db]
        set and_master [$tech findMaster AND2x2_ASAP7_75t_R]
        set lost_net [odb::dbNet_create $block u_rx_link.restart_lost]
        set lost_gate [odb::dbInst_create $block $and_master u_rx_link.restart_lost_and]
        [$lost_gate findITerm A] connect $new_stream
        [$lost_gate findITerm B] connect $running_net
        [$lost_gate findITerm Y] connect $lost_net
        set moved_pin [$event_gate findITerm $restart_pins]
        $moved_pin disconnect
        $moved_pin connect $lost_net
        global_connect
        puts "eco: [$lost_gate getName] [$and_master getName] A [$new_stream getName] (new_stream) B\
            [$running_net getName] (rx_running) Y [$lost_net getName] -> [$event_gate getName]/$restart_pins,\
            which took [[expr {$restart_pins eq "A" ? $event_a : $event_b}] getName] (restart_rx)"

        # The new gate starts at the middle of the three cells it joins and is legalized into the nearest gap.
        set xs {}
        set ys {}
        foreach net [list $new_stream $running_net] {
            lassign [[[driver_of $net] getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        lassign [$event_gate getLocation] x y
        lappend xs $x
        lappend ys $y
        $lost_gate setLocation [expr {int(([tcl::mathop::+ {*}$xs]) / 3)}] [expr {int(([tcl::mathop::+ {*}$ys]) / 3)}]
        $lost_gate setPlacementStatus PLACED

        set routed [place_and_route_changes $block $cells_before $nets_before]
        set units [[$tech getTech] getDbUnitsPerMicron]
        lassign [$lost_gate getLocation] x y
        puts [format "eco: %s placed at (%.3f, %.3f) um" [$lost_gate getName] [expr {double($x) / $units}] \
            [expr {double($y) / $units}]]

        # Setup is judged and, only where missed, repaired at SS in this session.
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        puts "eco: after the edit at SS"
        report_changed_paths SS
        set resized {}
        if {[worst_slack_of SS max] < 0} {
            lassign [snapshot $block] cells_before nets_before
            global_route -start_incremental
            repair_timing -setup -setup_margin 2.0 -skip_pin_swap
            set resized [resized_cells $block $cells_before]
            lappend routed {*}[place_and_route_changes $block $cells_before $nets_before]
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        }
        write_corner_reports 13_eco_restarts SS

        set channel [open $eco_build/reports/eco_changes.txt w]
        puts $channel "added [$lost_gate getName] [$and_master getName]"
        foreach name $resized {
            puts $channel "resized $name"
        }
        foreach name [lsort -unique $routed] {
            puts $channel "rerouted $name"
        }
        close $channel
        write_db $eco_build/13_eco_restarts.odb
        write_def $eco_build/13_eco_restarts.def
    }

    finish {
        # Hold is judged, and repaired only where missed, with the FF libraries alone.
        open_corner $eco_build/13_eco_restarts.odb FF
        set block [ord::get_db_block]
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        puts "eco: after the edit at FF"
        report_changed_paths FF
        if {[worst_slack_of FF min] < 0} {
            lassign [snapshot $block] cells_before nets_before
            global_route -start_incremental
            repair_timing -hold -hold_margin 2.0 -max_buffer_percent 1
            set resized [resized_cells $block $cells_before]
            set routed [place_and_route_changes $block $cells_before $nets_before]
            set added {}
            foreach inst [$block getInsts] {
                if {![dict exists $cells_before [$inst getName]] && ![is_fill $inst]} {
                    lappend added "added [$inst getName] [[$inst getMaster] getName]"
                }
            }
            append_lines $eco_build/reports/eco_changes.txt [concat $added \
                [lmap name $resized {string cat "resized " $name}] [lmap name $routed {string cat "rerouted " $name}]]
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
            report_changed_paths FF
        }
        write_corner_reports 13_eco_restarts FF

        # fill
        set fillers {}
        foreach vt {R L SL} {
            foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
                lappend fillers ${cell}_ASAP7_75t_$vt
            }
        }
        filler_placement $fillers
        global_connect
        check_placement

        write_db $eco_build/14_finish.odb
        write_def $eco_build/14_finish.def
        write_verilog $eco_build/14_finish.v
        write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} $eco_build/14_finish_power.v
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $eco_build/14_finish.spef
    }

    report {
        # final timing, one corner a session
        set corner $::env(ECO_CORNER)
        open_corner $eco_build/14_finish.odb $corner
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
        report_changed_paths $corner
        write_corner_reports 14_finish $corner
    }

    default {
        error "unknown ECO step $step"
    }
}
