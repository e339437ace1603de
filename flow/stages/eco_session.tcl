source flow/stages/load.tcl
source flow/stages/corners.tcl
source flow/stages/eco_common.tcl
source flow/stages/port_reference.tcl
set ::clock_tree_built 1

# The ECO starts from the finished layout of release 1.1 and writes to its own folder. The patched copy of the
# sources holds the constraints.
set start_build $::env(ECO_BUILD)
set session_build $::env(SESSION_BUILD)
set session_src $::env(SESSION_SRC)
set eco_step $::env(SESSION_STEP)
set eco_modes [list func $session_src/constraints/func.sdc shift $session_src/constraints/shift.sdc]
set eco_reports $session_build/reports
file mkdir $eco_reports

# registers of the change
set restart_name {u_reg_port.u_file.session_restart$_DFFE_PP_}
set clear_name {u_reg_port.u_file.clear$_DFF_P_}
set file_reset_name {u_reg_port.u_file.reset$_DFF_P_}
set clear_sync_name {u_session_clear_sync.second$_DFF_P_}
set link_reset_sync_name {u_link_reset_sync.second$_DFF_P_}
# named as the resynthesized RTL names it, since equivalence pairs registers by name
set left_reset_name {u_reg_port.u_file.left_reset$_SDFF_PP0_}
set take_gate_name u_reg_port.u_file.session_take_oai
set changed_pins [list "$restart_name/D" "$left_reset_name/D" "$left_reset_name/SI"]

proc register_qn {net register} {
    set driver [driver_of [logical_source $net]]
    expr {[$driver getInst] eq $register && [[$driver getMTerm] getName] eq "QN"}
}

# The chain is followed back from a scan input through scan flops, buffers and inverters to its scan_in port.
proc chain_of {inst} {
    set net [input_net $inst SI]
    set flops 0
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
                return [list $index $flops]
            }
        }
        set driver [driver_of $net]
        set cell [$driver getInst]
        set kind [master_kind $cell]
        if {[string match SDFH* $kind] && [[$driver getMTerm] getName] eq "QN"} {
            incr flops
            set net [input_net $cell SI]
        } elseif {$kind in {BUF HB1 HB2 HB3 HB4 INV}} {
            set net [input_net $cell A]
        } else {
            error "scan path of [$inst getName] reaches [$cell getName] ([[$cell getMaster] getName])"
        }
        if {$flops > 5000} {
            error "scan path of [$inst getName] does not end at a scan_in port"
        }
    }
}

# the stitch lengths of release 1.0 with one chain grown by the new flop
proc write_stitch_record {chain} {
    set source $::build/logs/6_scan_stitch.log
    set lines {}
    set found 0
    foreach line [split [read [set channel [open $source]]][close $channel] \n] {
        if {[regexp {^scan chain (\d+): (\d+) flops$} $line -> index length]} {
            if {$index == $chain} {
                set line "scan chain $index: [expr {$length + 1}] flops"
                set found 1
            }
            lappend lines $line
        }
    }
    if {!$found} {
        error "$source gives no length for scan chain $chain"
    }
    set channel [open $::eco_reports/scan_stitch.log w]
    puts $channel [join $lines \n]
    close $channel
}

switch $eco_step {
    edit {
        open_corner $start_build/14_finish.odb SS
        set block [ord::get_db_block]
        puts "eco: release 1.1 at SS"
        report_pins SS [list "$restart_name/D"]

        remove_fillers
        lassign [snapshot $block] cells_before nets_before
        global_route -start_incremental

        set restart [find_register $block $restart_name]
        set clear [find_register $block $clear_name]
        set file_reset [find_register $block $file_reset_name]
        set clear_sync [find_register $block $clear_sync_name]
        set link_reset_sync [find_register $block $link_reset_sync_name]
        if {[$block findInst $left_reset_name] ne "NULL" || [$block findInst $take_gate_name] ne "NULL"} {
            error "the layout already holds the cells of the change"
        }
        foreach register [list $restart $clear $file_reset $clear_sync $link_reset_sync] {
            expect_kind $register {SDFH}
        }
        set restart_qn [[$restart findITerm QN] getNet]

        # In 1.1 the flag's D is OAI21(A1 = not session_restart, A2 = leave, B = not clear), which is
        # (session_restart and not leave) or clear.
        set next_gate [source_cell [input_net $restart D]]
        expect_kind $next_gate {OAI21}
        set leave_pin {}
        foreach pin {A1 A2} {
            if {[register_qn [input_net $next_gate $pin] $restart]} {
                set restart_pin $pin
            } else {
                set leave_pin $pin
            }
        }
        if {![info exists restart_pin] || $leave_pin eq ""} {
            error "[$next_gate getName]: session_restart's QN on exactly one of A1 and A2 expected"
        }
        if {![register_qn [input_net $next_gate B] $clear]} {
            error "[$next_gate getName]/B is not the QN of $clear_name"
        }

        # leave is NOR2(link reset, not reset): the link reset from its synchronizer's QN, and the register
        # file's reset register by its QN.
        set leave [input_net $next_gate $leave_pin]
        set leave_gate [source_cell $leave]
        expect_kind $leave_gate {NOR2}
        set link_reset {}
        set reset_n {}
        foreach pin {A B} {
            set net [input_net $leave_gate $pin]
            if {[register_qn $net $link_reset_sync]} {
                set link_reset $net
            } elseif {[register_qn $net $file_reset]} {
                set reset_n $net
            }
        }
        if {$link_reset eq "" || $reset_n eq ""} {
            error "[$leave_gate getName] is not NOR2(link reset, not reset)"
        }

        # session_clear is the D of clear, the QN of the second stage of its synchronizer.
        set session_clear [input_net $clear D]
        if {![register_qn $session_clear $clear_sync]} {
            error "$clear_name/D is not the QN of $clear_sync_name"
        }

        # The new register must capture in every cycle, so its clock is the flag's own leaf, which an
        # always-enabled clock gate drives.
        set clock [input_net $restart CLK]
        set gate [source_cell $clock]
        expect_kind $gate {ICG}
        if {[master_kind [source_cell [input_net $gate ENA]]] ne "TIEHI"} {
            error "[$gate getName], the clock gate of $restart_name, is not always enabled"
        }
        set scan_enable [input_net $restart SE]

        # The flag's QN feeds the next scan input of its chain directly.
        set next_scan {}
        foreach iterm [$restart_qn getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend next_scan $iterm
            }
        }
        if {[llength $next_scan] != 1} {
            error "[$restart_qn getName] feeds [llength $next_scan] scan inputs, one expected"
        }
        set next_scan [lindex $next_scan 0]

        # edit
        # D = not leave and (session_restart or (session_clear and not left_reset)). The OAI211 gives
        # not (not leave and session_clear and not left_reset), since (link reset or not reset) is not leave,
        # and takes the place of not clear at the OAI21.
        set db [ord::get_db]
        set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
        set gate_master [$db findMaster OAI211xp5_ASAP7_75t_R]
        set left_reset [odb::dbInst_create $block $flop_master $left_reset_name]
        set take_gate [odb::dbInst_create $block $gate_master $take_gate_name]
        set left_reset_n [odb::dbNet_create $block u_reg_port.u_file.left_reset_n]
        set take_n [odb::dbNet_create $block u_reg_port.u_file.session_take_n]

        [$left_reset findITerm CLK] connect $clock
        [$left_reset findITerm D] connect $leave
        [$left_reset findITerm SE] connect $scan_enable
        [$left_reset findITerm SI] connect $restart_qn
        [$left_reset findITerm QN] connect $left_reset_n

        [$take_gate findITerm A1] connect $link_reset
        [$take_gate findITerm A2] connect $reset_n
        [$take_gate findITerm B] connect $session_clear
        [$take_gate findITerm C] connect $left_reset_n
        [$take_gate findITerm Y] connect $take_n

        set old_b [input_net $next_gate B]
        [$next_gate findITerm B] disconnect
        [$next_gate findITerm B] connect $take_n

        set next_flop [$next_scan getInst]
        $next_scan disconnect
        $next_scan connect $left_reset_n
        global_connect

        puts "eco: [$left_reset getName] [$flop_master getName] D [$leave getName] (leave) CLK [$clock getName]\
            SE [$scan_enable getName] SI [$restart_qn getName] (session_restart QN) QN [$left_reset_n getName]"
        puts "eco: [$take_gate getName] [$gate_master getName] A1 [$link_reset getName] (link reset) A2\
            [$reset_n getName] (not reset) B [$session_clear getName] (session_clear) C [$left_reset_n getName]\
            Y [$take_n getName] -> [$next_gate getName]/B, which took [$old_b getName] (not clear)"
        puts "eco: [$next_flop getName]/SI moved from [$restart_qn getName] to [$left_reset_n getName]"

        # The new cells start on the cells they join and are legalized into the nearest gaps.
        $left_reset setLocation {*}[$restart getLocation]
        $take_gate setLocation {*}[$next_gate getLocation]
        foreach inst [list $left_reset $take_gate] {
            $inst setPlacementStatus PLACED
        }
        set routed [place_and_route_changes $block $cells_before $nets_before]
        foreach inst [list $left_reset $take_gate] {
            puts "eco: [$inst getName] placed at [location_um $inst]"
        }

        lassign [chain_of $left_reset] chain ahead
        puts "eco: [$left_reset getName] is flop [expr {$ahead + 1}] of scan chain $chain"
        write_stitch_record $chain

        # Setup is judged and, only where missed, repaired at SS in this session.
        extract_for_timing
        puts "eco: after the edit at SS"
        report_pins SS $changed_pins
        set worst [worst_slack_of SS max]
        set margin [margin_of SESSION_SETUP_MARGIN 0.0 $worst]
        set repair {{} {} {}}
        if {$worst < $margin} {
            puts [format "eco: setup repair at SS, worst slack %.1f ps below the margin of %.1f ps" $worst $margin]
            set repair [repair_setup $block $margin]
            extract_for_timing
            puts [format "eco: setup repair at SS done, worst slack %.1f ps" [worst_slack_of SS max]]
        } else {
            puts [format "eco: no setup repair, worst slack %.1f ps at SS against a margin of %.1f ps" $worst $margin]
        }
        write_corner_reports 15_eco_session SS

        set changes [open $eco_reports/eco_changes.txt w]
        close $changes
        append_lines $eco_reports/eco_changes.txt [list \
            "added [$left_reset getName] [$flop_master getName]" \
            "added [$take_gate getName] [$gate_master getName]"]
        lassign $repair added resized repaired
        append_lines $eco_reports/eco_changes.txt \
            [change_lines $added $resized [lsort -unique [concat $routed $repaired]]]
        write_db $session_build/15_eco_session.odb
        write_def $session_build/15_eco_session.def
    }

    finish {
        # Hold is judged, and repaired only where missed, with the FF libraries alone.
        set edited [expr {[info exists ::env(SESSION_EDITED)] ? $::env(SESSION_EDITED) : $session_build}]
        open_corner $edited/15_eco_session.odb FF
        set block [ord::get_db_block]
        puts "eco: after the edit at FF"
        report_pins FF $changed_pins
        set worst [worst_slack_of FF min]
        set margin [margin_of SESSION_HOLD_MARGIN 5.0 $worst]
        if {$worst < $margin} {
            puts [format "eco: hold repair at FF, worst slack %.1f ps below the margin of %.1f ps" $worst $margin]
            lassign [repair_hold $block $margin] added resized routed
            foreach inst $added {
                puts "eco: [$inst getName] [[$inst getMaster] getName] placed at [location_um $inst]"
            }
            append_lines $eco_reports/eco_changes.txt [change_lines $added $resized $routed]
            extract_for_timing
            puts [format "eco: hold repair at FF done, worst slack %.1f ps" [worst_slack_of FF min]]
            report_pins FF $changed_pins
        } else {
            puts [format "eco: no hold repair, worst slack %.1f ps at FF against a margin of %.1f ps" $worst $margin]
        }
        write_corner_reports 15_eco_session FF

        place_fill
        write_db $session_build/16_finish.odb
        write_def $session_build/16_finish.def
        write_verilog $session_build/16_finish.v
        write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} $session_build/16_finish_power.v
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $session_build/16_finish.spef
    }

    report {
        # final timing, one corner a session
        set corner $::env(SESSION_CORNER)
        open_corner $session_build/16_finish.odb $corner
        report_pins $corner $changed_pins
        write_corner_reports 16_finish $corner

        # port budget reference against the mean clock arrival
        lassign [report_port_reference $corner] failures lines
        set channel [open $session_build/reports/16_finish_port_reference_$corner.txt w]
        puts $channel [join $lines \n]
        close $channel
        if {$failures} {
            error "$failures port budget references are off the mean clock arrival at $corner"
        }
    }

    default {
        error "unknown ECO step $eco_step"
    }
}
