source flow/stages/load.tcl
source flow/stages/corners.tcl
source flow/stages/eco_common.tcl
source flow/stages/port_reference.tcl
set ::clock_tree_built 1

# The ECO starts from the finished layout of release 1.2 and writes to its own folder. The patched copy of the
# sources holds the constraints.
set start_build $::env(SESSION_BUILD)
set link_build $::env(LINK_BUILD)
set link_src $::env(LINK_SRC)
set link_synth $::env(LINK_SYNTH)
set eco_step $::env(LINK_STEP)
set eco_modes [list func $link_src/constraints/func.sdc shift $link_src/constraints/shift.sdc]
set eco_reports $link_build/reports
file mkdir $eco_reports

# registers of the change
set flit_start_name {u_rx_link.flit_start$_DFF_P_}
set rx_running_name {u_rx_link.rx_running$_DFFE_PP_}
set restart_tx_name {u_rx_link.restart_tx$_DFF_P_}
set replay_valid_name {u_tx_link.replay_valid$_SDFF_PP0_}
set fetch_valid_name {u_tx_link.fetch_valid$_SDFF_PP0_}
set start_pending_name {u_tx_link.start_pending$_SDFFE_PP1P_}
set start_acked_name {u_tx_link.own_start_acked$_SDFFE_PP0P_}
set proto_err_name {u_tx_link.proto_err$_SDFF_PP0_}
set store_name {u_tx_link.u_store.g_bank[0].u_sram.u_macro}
proc flit_data_name {bit} { return "u_rx_link.flit_data\[$bit\]\$_DFF_P_" }
proc stream_name {bit} { return "u_tx_link.stream\[$bit\]\$_SDFFE_PP0P_" }
proc far_stream_name {bit} { return "u_rx_link.far_stream\[$bit\]\$_DFFE_PP_" }
proc select_name {bit} { return "u_tx_link.select_flit\[$bit\]\$_DFF_P_" }

# named as the resynthesized RTL names them, since equivalence pairs registers by name
set fetch_start_name {u_tx_link.fetch_start$_SDFF_PP0_}
set start_word_name {u_tx_link.replay_start_word$_SDFF_PP0_}
set new_registers [list $fetch_start_name $start_word_name]

set changed_pins [list "$proto_err_name/D" "[select_name 24]/D" "[select_name 31]/D" {u_rx_link.restart_rx$_DFF_P_/D} \
    {u_rx_link.rcv_cal_valid$_DFF_P_/D} "$restart_tx_name/D"]
set new_pins [list "$fetch_start_name/D" "$fetch_start_name/SI" "$start_word_name/D" "$start_word_name/SI"]

proc qn_net {register} {
    set net [[$register findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "[$register getName]/QN is not connected"
    }
    return $net
}

proc from_qn {net register} {
    set driver [driver_of [logical_source $net]]
    expr {[$driver getInst] eq $register && [[$driver getMTerm] getName] eq "QN"}
}

# logic loads of a net, scan inputs left out
proc logic_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# the one load of a net whose cell is of the given kind
proc load_of_kind {net kind} {
    set found {}
    foreach iterm [logic_loads $net] {
        if {[master_kind [$iterm getInst]] eq $kind} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "[$net getName] feeds [llength $found] cells of kind $kind, one expected"
    }
    lindex $found 0
}

# the inverter on a net, whose output is the net's complement
proc inverted {net} {
    set iterm [load_of_kind $net INV]
    [[$iterm getInst] findITerm Y] getNet
}

# cell counts of the two resynthesized netlists, by unit
proc unit_counts {path} {
    set counts [dict create]
    foreach line [split [read [set channel [open $path]]][close $channel] \n] {
        if {[regexp {^(u_\w+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([0-9.]+)$} $line -> unit cells flops gates macros area]} {
            dict set counts $unit [list $cells $flops $area]
        }
    }
    if {![dict size $counts]} {
        error "$path holds no unit counts"
    }
    return $counts
}

proc registers_of {path} {
    set text [read [set channel [open $path]]][close $channel]
    set names [dict create]
    foreach {line name} [regexp -all -inline -line {^\s*DFF\w+\s+\\?(\S+)\s+\(} $text] {
        dict set names $name 1
    }
    if {![dict size $names]} {
        error "$path holds no registers"
    }
    return $names
}

# A bracket in a new name is read as a bus index by the sign-off's extraction, which then loses the pin.
proc add_cell {name master pins} {
    if {[string first {[} $name] >= 0} {
        error "new cell $name has a bracket in its name"
    }
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
        error "the layout already holds $name"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot make $name of $master"
    }
    dict for {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::added_cells $inst
    return $inst
}

# The netlist writer gives cells and nets one name space, so a new net takes no cell's name, and it writes a
# name that ends in an index as a bit of a bus, which the project's netlist readers do not take.
proc add_net {name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "the layout already holds a cell $name"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "cannot make net $name"
    }
    return $net
}

proc move_load {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old getName] to [$net getName]"
}

switch $eco_step {
    edit {
        # cone of the change in the resynthesized netlists
        set session_counts [unit_counts $start_build/synth/cells_by_unit.txt]
        set link_counts [unit_counts $link_synth/cells_by_unit.txt]
        set cone [open $eco_reports/cone.txt w]
        foreach unit {u_tx_link u_rx_link} {
            lassign [dict get $session_counts $unit] cells flops area
            lassign [dict get $link_counts $unit] new_cells new_flops new_area
            set line [format "cone %s cells %d to %d (%+d) flops %d to %d (%+d) area %.1f to %.1f um2" $unit \
                $cells $new_cells [expr {$new_cells - $cells}] $flops $new_flops [expr {$new_flops - $flops}] $area $new_area]
            puts $cone $line
            puts "eco: $line"
        }
        set before [registers_of $start_build/synth/netlist.v]
        set after [lsort [dict keys [registers_of $link_synth/netlist.v]]]
        set added_registers {}
        set removed_registers {}
        foreach name $after {
            if {![dict exists $before $name]} {
                lappend added_registers $name
            }
        }
        foreach name [dict keys $before] {
            if {[lsearch -sorted -exact $after $name] < 0} {
                lappend removed_registers $name
            }
        }
        set line "cone registers added [llength $added_registers]: [join $added_registers] removed [llength $removed_registers]"
        puts $cone $line
        close $cone
        puts "eco: $line"
        if {[lsort $added_registers] ne [lsort $new_registers] || [llength $removed_registers]} {
            error "the resynthesized 1.3 netlist adds $added_registers and removes $removed_registers, the edit adds $new_registers"
        }

        open_corner $start_build/16_finish.odb SS
        set block [ord::get_db_block]
        puts "eco: release 1.2 at SS"
        report_pins SS $changed_pins

        remove_fillers
        lassign [snapshot $block] cells_before nets_before
        global_route -start_incremental
        foreach name $new_registers {
            if {[$block findInst $name] ne "NULL"} {
                error "the layout already holds $name"
            }
        }

        # receive side
        set flit_start [find_register $block $flit_start_name]
        set rx_running [find_register $block $rx_running_name]
        set restart_tx [find_register $block $restart_tx_name]
        foreach register [list $flit_start $rx_running $restart_tx] {
            expect_kind $register {SDFH}
        }

        # flit_start is read through one inverter by three gates: the AND2 and the NAND3 of good and flit_start
        # (a link start that opens a new stream or repeats the bound one) and the OR3 that keeps it out of a
        # running flit. Its QN goes to the OA21 of link_take, (not flit_start or same_stream) and rx_running.
        set start_n [qn_net $flit_start]
        set start [inverted $start_n]
        set start_and [[load_of_kind $start AND2] getInst]
        set start_nand [[load_of_kind $start NAND3] getInst]
        set running_or [[load_of_kind $start OR3] getInst]
        set take_oa [[load_of_kind $start_n OA21] getInst]
        if {[llength [logic_loads $start]] != 3 || [llength [logic_loads $start_n]] != 2} {
            error "flit_start feeds [llength [logic_loads $start]] gates and its QN [llength [logic_loads $start_n]], 3 and 2 expected"
        }
        set running_n [qn_net $rx_running]
        if {[lsearch -exact [lmap iterm [$running_or getITerms] { $iterm getNet }] $running_n] < 0} {
            error "[$running_or getName] does not take the QN of $rx_running_name"
        }
        set same {}
        foreach pin {A1 A2} {
            set net [input_net $take_oa $pin]
            if {$net eq $start_n} {
                set start_pin $pin
            } else {
                set same_pin $pin
                set same $net
            }
        }
        if {![info exists start_pin] || $same eq ""} {
            error "[$take_oa getName]: the QN of flit_start on exactly one of A1 and A2 expected"
        }
        expect_kind [source_cell $same] {AND3}
        if {[input_net $take_oa B] ne [inverted $running_n]} {
            error "[$take_oa getName]/B is not rx_running"
        }
        set same_n [inverted $same]
        set good {}
        foreach pin {A B} {
            if {[input_net $start_and $pin] ne $start} {
                set good [input_net $start_and $pin]
            }
        }
        set nand_inputs [lmap pin {A B C} { input_net $start_nand $pin }]
        if {[lsort [list $good $same_n $start]] ne [lsort $nand_inputs]} {
            error "[$start_nand getName] is not NAND3(good, not same_stream, flit_start)"
        }
        puts "eco: flit_start [$start getName] -> [$start_and getName] (good [$good getName]), [$start_nand getName],\
            [$running_or getName] (running flit, kept); QN [$start_n getName] -> [$take_oa getName] with same_stream [$same getName]"

        # transmit side
        set replay_valid [find_register $block $replay_valid_name]
        set fetch_valid [find_register $block $fetch_valid_name]
        set start_pending [find_register $block $start_pending_name]
        set start_acked [find_register $block $start_acked_name]
        set proto_err [find_register $block $proto_err_name]
        foreach register [list $replay_valid $fetch_valid $start_pending $start_acked $proto_err] {
            expect_kind $register {SDFH}
        }
        set replay_valid_n [qn_net $replay_valid]
        set pending_n [qn_net $start_pending]
        set acked [inverted [qn_net $start_acked]]

        # replay_valid's D is NOR2(not fetch_valid, clear), which gives the clear of the replay control.
        set valid_gate [source_cell [input_net $replay_valid D]]
        expect_kind $valid_gate {NOR2}
        set clear {}
        set valid_pins 0
        foreach pin {A B} {
            set net [input_net $valid_gate $pin]
            if {[from_qn $net $fetch_valid]} {
                incr valid_pins
            } else {
                set clear $net
            }
        }
        if {$valid_pins != 1} {
            error "[$valid_gate getName] is not NOR2(not fetch_valid, clear)"
        }

        # The store is enabled by OAI21(A1, A2 = fetch_valid or replay_valid, B = not fetch), so B is not fetch.
        set store [$block findInst $store_name]
        if {$store eq "NULL"} {
            error "replay store $store_name is missing"
        }
        set enable_gate [source_cell [input_net $store ce_in]]
        expect_kind $enable_gate {OAI21}
        set fetch_n [input_net $enable_gate B]
        expect_kind [source_cell $fetch_n] {AND3}
        set busy_gate [source_cell [input_net $enable_gate A2]]
        expect_kind $busy_gate {INV}
        set valid_and [source_cell [input_net $busy_gate A]]
        expect_kind $valid_and {AND2}
        if {[lsort [lmap pin {A B} { input_net $valid_and $pin }]] ne [lsort [list [qn_net $fetch_valid] $replay_valid_n]]} {
            error "[$valid_and getName] is not AND2(not fetch_valid, not replay_valid)"
        }

        # start_pending's D is AO21(start_pending, busy, clear): set by clear, else kept while the replay is
        # busy. A1 is start_pending through an inverter, and A2 counts only where start_pending is set and
        # clear is not, exactly where send_start takes it.
        set pending_gate [source_cell [input_net $start_pending D]]
        expect_kind $pending_gate {AO21}
        if {[logical_source [input_net $pending_gate B]] ne [logical_source $clear]} {
            error "[$pending_gate getName]/B is not the clear of the replay control"
        }
        set pending_true [input_net $pending_gate A1]
        set pending_source [source_cell $pending_true]
        expect_kind $pending_source {INV}
        if {[input_net $pending_source A] ne $pending_n} {
            error "[$pending_gate getName]/A1 is not start_pending"
        }
        set busy [input_net $pending_gate A2]

        set proto_next [input_net $proto_err D]
        expect_kind [source_cell $proto_next] {AO332}

        set selected {}
        foreach bit {24 25 26 27 28 29 30 31} {
            set register [find_register $block [select_name $bit]]
            expect_kind $register {SDFH}
            expect_kind [source_cell [input_net $register D]] {AO32}
            lappend selected $register
        }
        set streams {}
        set far_streams {}
        set data {}
        foreach bit {0 1 2 3 4 5 6 7} {
            lappend streams [find_register $block [stream_name $bit]]
            lappend far_streams [find_register $block [far_stream_name $bit]]
            lappend data [find_register $block [flit_data_name [expr {$bit + 24}]]]
        }

        # The new registers capture in every cycle, as replay_valid does, so their clock is replay_valid's
        # leaf, which an always-enabled clock gate drives.
        set clock [input_net $replay_valid CLK]
        set gate [source_cell $clock]
        expect_kind $gate {ICG}
        if {[master_kind [source_cell [input_net $gate ENA]]] ne "TIEHI"} {
            error "[$gate getName], the clock gate of $replay_valid_name, is not always enabled"
        }
        set scan_enable [input_net $replay_valid SE]
        set next_scan [loads_on_pin $replay_valid_n SI]
        if {[llength $next_scan] != 1} {
            error "[$replay_valid_n getName] feeds [llength $next_scan] scan inputs, one expected"
        }
        set next_scan [lindex $next_scan 0]

        # edit
        set added_cells {}
        set anchors [dict create]

        # far stream number of a link start: 0, or tx_link's stream unless a restart is pending
        set matches {}
        foreach bit {0 1 2 3 4 5 6 7} {
            set match [add_net u_rx_link.start_far_match_$bit]
            set cell [add_cell u_rx_link.start_far_xnor_$bit XNOR2x1_ASAP7_75t_R \
                [dict create A [qn_net [lindex $data $bit]] B [qn_net [lindex $streams $bit]] Y $match]]
            dict set anchors $cell [lindex $data $bit]
            lappend matches $match
        }
        set far_zero {}
        set far_same {}
        foreach half {low high} range {{0 3} {4 7}} {
            set zero [add_net u_rx_link.start_far_zero_$half]
            set cell [add_cell u_rx_link.start_far_zero_and_$half AND4x1_ASAP7_75t_R [dict create \
                A [qn_net [lindex $data [lindex $range 0]]] B [qn_net [lindex $data [lindex $range 0]+1]] \
                C [qn_net [lindex $data [lindex $range 0]+2]] D [qn_net [lindex $data [lindex $range 1]]] Y $zero]]
            dict set anchors $cell [lindex $data [lindex $range 0]]
            lappend far_zero $zero
            set equal [add_net u_rx_link.start_far_same_$half]
            set cell [add_cell u_rx_link.start_far_same_and_$half AND4x1_ASAP7_75t_R [dict create \
                A [lindex $matches [lindex $range 0]] B [lindex $matches [lindex $range 0]+1] \
                C [lindex $matches [lindex $range 0]+2] D [lindex $matches [lindex $range 1]] Y $equal]]
            dict set anchors $cell [lindex $data [lindex $range 1]]
            lappend far_same $equal
        }
        # The compare sits by flit_data, some 100 um from the gates it qualifies, so its last gate is the strong
        # one that drives the way there.
        set current [add_net u_rx_link.start_current]
        set cell [add_cell u_rx_link.start_current_ao AO32x2_ASAP7_75t_R [dict create A1 [lindex $far_same 0] \
            A2 [lindex $far_same 1] A3 [qn_net $restart_tx] B1 [lindex $far_zero 0] B2 [lindex $far_zero 1] Y $current]]
        dict set anchors $cell [lindex $data 4]

        # A link start of another stream is taken for neither a new nor a repeated one, and link_take drops it
        # by the same qualification of same_stream.
        set taken [add_net u_rx_link.start_taken]
        set cell [add_cell u_rx_link.start_taken_and AND2x2_ASAP7_75t_R [dict create A $start B $current Y $taken]]
        dict set anchors $cell $start_and
        set same_current [add_net u_rx_link.same_stream_current]
        set cell [add_cell u_rx_link.same_stream_current_and AND2x2_ASAP7_75t_R [dict create A $same B $current Y $same_current]]
        dict set anchors $cell $take_oa
        foreach inst [list $start_and $start_nand] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq $start} {
                    move_load $iterm $taken
                }
            }
        }
        move_load [$take_oa findITerm $same_pin] $same_current

        # bound stream, far_stream while running
        set running_copy [add_net u_rx_link.rx_running_n]
        set cell [add_cell u_rx_link.rx_running_n_buf BUFx2_ASAP7_75t_R [dict create A $running_n Y $running_copy]]
        dict set anchors $cell $rx_running
        set bound {}
        foreach bit {0 1 2 3 4 5 6 7} {
            set net [add_net u_rx_link.bound_stream_$bit]
            set cell [add_cell u_rx_link.bound_stream_nor_$bit NOR2x1_ASAP7_75t_R \
                [dict create A $running_copy B [qn_net [lindex $far_streams $bit]] Y $net]]
            dict set anchors $cell [lindex $far_streams $bit]
            lappend bound $net
        }

        # fetch_start and replay_start_word, beside replay_valid and in its scan chain
        set fetch_start_n [add_net u_tx_link.fetch_start_n]
        set start_word_n [add_net u_tx_link.replay_start_word_n]
        set fetch_start_next [add_net u_tx_link.fetch_start_next]
        set start_word_next [add_net u_tx_link.replay_start_word_next]
        set flop_master SDFHx1_ASAP7_75t_R
        set fetch_start [add_cell $fetch_start_name $flop_master [dict create CLK $clock D $fetch_start_next \
            SE $scan_enable SI $replay_valid_n QN $fetch_start_n]]
        set start_word [add_cell $start_word_name $flop_master [dict create CLK $clock D $start_word_next \
            SE $scan_enable SI $fetch_start_n QN $start_word_n]]
        set cell [add_cell u_tx_link.fetch_start_nor NOR3x1_ASAP7_75t_R [dict create A $fetch_n B $acked C $clear \
            Y $fetch_start_next]]
        dict set anchors $cell $replay_valid
        set cell [add_cell u_tx_link.replay_start_word_nor NOR2x1_ASAP7_75t_R [dict create A $fetch_start_n B $clear \
            Y $start_word_next]]
        dict set anchors $cell $replay_valid
        dict set anchors $fetch_start $replay_valid
        dict set anchors $start_word $replay_valid
        move_load $next_scan $start_word_n

        # start_select = send_start or (replay_valid and replay_start_word), send_start being start_pending
        # and not busy and not clear
        set send_start_n [add_net u_tx_link.send_start_n]
        set cell [add_cell u_tx_link.send_start_or OR3x1_ASAP7_75t_R [dict create A $pending_n B $busy C $clear \
            Y $send_start_n]]
        dict set anchors $cell $start_pending
        set select_n [add_net u_tx_link.start_select_n]
        set cell [add_cell u_tx_link.start_select_oa OA21x2_ASAP7_75t_R [dict create A1 $replay_valid_n A2 $start_word_n \
            B $send_start_n Y $select_n]]
        dict set anchors $cell $replay_valid
        set select [add_net u_tx_link.start_select]
        set cell [add_cell u_tx_link.start_select_inv INVx2_ASAP7_75t_R [dict create A $select_n Y $select]]
        dict set anchors $cell [lindex $selected 4]

        # far stream number into select_flit bits 31:24
        foreach register $selected bit {0 1 2 3 4 5 6 7} {
            set body [input_net $register D]
            set net [add_net u_tx_link.far_number_$bit]
            set cell [add_cell u_tx_link.far_number_ao_$bit AO22x1_ASAP7_75t_R [dict create A1 $select \
                A2 [lindex $bound $bit] B1 $select_n B2 $body Y $net]]
            dict set anchors $cell $register
            move_load [$register findITerm D] $net
        }

        # A new far stream made in START restarts an open transmitter: restart_tx's D gains new_stream and a far
        # stream number of 0 and link_open and not restart_tx, out of reset. With the number 0 the link start is taken, so
        # new_stream is good and flit_start and not (rx_running and the name match of the OA21's AND3).
        # link_take, the OA211 that rcv_cal_valid takes as its D, drops the same case, since its second term
        # holds only without a restart.
        set restart_next [input_net $restart_tx D]
        expect_kind [source_cell $restart_next] {AND2}
        set cal_valid [find_register $block {u_rx_link.rcv_cal_valid$_DFF_P_}]
        set link_take [input_net $cal_valid D]
        expect_kind [source_cell $link_take] {OA211}
        set unbound [add_net u_rx_link.open_unbound]
        set cell [add_cell u_rx_link.open_unbound_or OR2x2_ASAP7_75t_R [dict create A $running_n B $same_n Y $unbound]]
        dict set anchors $cell $restart_tx
        set start_zero_n [add_net u_rx_link.open_start_zero_n]
        set cell [add_cell u_rx_link.open_start_zero_nand NAND4xp75_ASAP7_75t_R [dict create A $good B $start \
            C [lindex $far_zero 0] D [lindex $far_zero 1] Y $start_zero_n]]
        dict set anchors $cell $restart_tx
        set rx_reset [find_register $block {u_rx_link.reset$_DFF_P_}]
        expect_kind $rx_reset {SDFH}
        set unread_n [add_net u_rx_link.open_unread_n]
        set cell [add_cell u_rx_link.open_unread_nand NAND4xp75_ASAP7_75t_R [dict create A $acked \
            B [qn_net $restart_tx] C $unbound D [qn_net $rx_reset] Y $unread_n]]
        dict set anchors $cell $restart_tx
        set unread [add_net u_rx_link.open_unread]
        set cell [add_cell u_rx_link.open_unread_nor NOR2x1_ASAP7_75t_R [dict create A $start_zero_n B $unread_n \
            Y $unread]]
        dict set anchors $cell $restart_tx
        set restart_or [add_net u_rx_link.restart_now]
        set cell [add_cell u_rx_link.restart_now_or OR2x2_ASAP7_75t_R [dict create A $restart_next B $unread \
            Y $restart_or]]
        dict set anchors $cell $restart_tx
        move_load [$restart_tx findITerm D] $restart_or
        set kept_n [add_net u_rx_link.open_kept]
        set cell [add_cell u_rx_link.open_kept_inv INVx1_ASAP7_75t_R [dict create A $unread Y $kept_n]]
        dict set anchors $cell $cal_valid
        set take_loads [logic_loads $link_take]
        set take_kept [add_net u_rx_link.link_take_kept]
        set cell [add_cell u_rx_link.link_take_and AND2x2_ASAP7_75t_R [dict create A $link_take B $kept_n Y $take_kept]]
        dict set anchors $cell $cal_valid
        foreach iterm $take_loads {
            move_load $iterm $take_kept
        }

        # no protocol error before the link start has gone out
        set proto_gated [add_net u_tx_link.proto_err_next]
        set cell [add_cell u_tx_link.proto_err_and AND2x2_ASAP7_75t_R [dict create A $proto_next B $pending_n Y $proto_gated]]
        dict set anchors $cell $proto_err
        move_load [$proto_err findITerm D] $proto_gated
        global_connect

        foreach inst $added_cells {
            set pins [lmap iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                expr {"[[$iterm getMTerm] getName] [[$iterm getNet] getName]"}
            }]
            puts "eco: [$inst getName] [[$inst getMaster] getName] [join $pins {, }]"
        }

        # The new cells start on the cells they join and are legalized into the nearest gaps.
        dict for {inst anchor} $anchors {
            $inst setLocation {*}[$anchor getLocation]
            $inst setPlacementStatus PLACED
        }
        foreach inst $added_cells {
            if {![dict exists $anchors $inst]} {
                error "[$inst getName] has no place to start from"
            }
        }
        set routed [place_and_route_changes $block $cells_before $nets_before]
        foreach inst $added_cells {
            puts "eco: [$inst getName] placed at [location_um $inst]"
        }

        lassign [scan_position $fetch_start] chain ahead
        puts "eco: [$fetch_start getName] is flop [expr {$ahead + 1}] of scan chain $chain"
        lassign [scan_position $start_word] word_chain word_ahead
        puts "eco: [$start_word getName] is flop [expr {$word_ahead + 1}] of scan chain $word_chain"
        write_chain_lengths $start_build/reports/scan_stitch.log [dict create $chain 2]

        # Setup is judged and, only where missed, repaired at SS in this session.
        extract_for_timing
        puts "eco: after the edit at SS"
        report_pins SS [concat $changed_pins $new_pins]
        set worst [worst_slack_of SS max]
        set margin [margin_of LINK_SETUP_MARGIN 0.0 $worst]
        set repair {{} {} {}}
        if {$worst < $margin} {
            puts [format "eco: setup repair at SS, worst slack %.1f ps below the margin of %.1f ps" $worst $margin]
            set repair [repair_setup $block $margin]
            extract_for_timing
            puts [format "eco: setup repair at SS done, worst slack %.1f ps" [worst_slack_of SS max]]
        } else {
            puts [format "eco: no setup repair, worst slack %.1f ps at SS against a margin of %.1f ps" $worst $margin]
        }
        write_corner_reports 17_eco_link SS

        set changes [open $eco_reports/eco_changes.txt w]
        close $changes
        append_lines $eco_reports/eco_changes.txt [lmap inst $added_cells { expr {"added [$inst getName] [[$inst getMaster] getName]"} }]
        lassign $repair added resized repaired
        append_lines $eco_reports/eco_changes.txt \
            [change_lines $added $resized [lsort -unique [concat $routed $repaired]]]
        write_db $link_build/17_eco_link.odb
        write_def $link_build/17_eco_link.def
    }

    finish {
        # Hold is judged, and repaired only where missed, with the FF libraries alone.
        set edited [expr {[info exists ::env(LINK_EDITED)] ? $::env(LINK_EDITED) : $link_build}]
        open_corner $edited/17_eco_link.odb FF
        set block [ord::get_db_block]
        puts "eco: after the edit at FF"
        report_pins FF [concat $changed_pins $new_pins]
        set worst [worst_slack_of FF min]
        set margin [margin_of LINK_HOLD_MARGIN 5.0 $worst]
        if {$worst < $margin} {
            puts [format "eco: hold repair at FF, worst slack %.1f ps below the margin of %.1f ps" $worst $margin]
            lassign [repair_hold $block $margin] added resized routed
            foreach inst $added {
                puts "eco: [$inst getName] [[$inst getMaster] getName] placed at [location_um $inst]"
            }
            append_lines $eco_reports/eco_changes.txt [change_lines $added $resized $routed]
            extract_for_timing
            puts [format "eco: hold repair at FF done, worst slack %.1f ps" [worst_slack_of FF min]]
            report_pins FF [concat $changed_pins $new_pins]
        } else {
            puts [format "eco: no hold repair, worst slack %.1f ps at FF against a margin of %.1f ps" $worst $margin]
        }
        write_corner_reports 17_eco_link FF

        place_fill
        write_db $link_build/18_finish.odb
        write_def $link_build/18_finish.def
        write_verilog $link_build/18_finish.v
        write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} $link_build/18_finish_power.v
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $link_build/18_finish.spef
    }

    report {
        # final timing, one corner a session
        set corner $::env(LINK_CORNER)
        open_corner $link_build/18_finish.odb $corner
        report_pins $corner [concat $changed_pins $new_pins]
        write_corner_reports 18_finish $corner

        # port budget reference against the mean clock arrival
        lassign [report_port_reference $corner] failures lines
        set channel [open $link_build/reports/18_finish_port_reference_$corner.txt w]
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
