# A stage sets eco_modes (mode and constraints pairs), eco_reports and eco_step before it calls these.

# Every session times one corner only. With the slow and the fast libraries read into one session, the timer
# passes by the A to Y arcs of the fast library's XOR2 and XNOR2 cells, which the CRC logic is made of.
# The parasitics are extracted before the constraints are read, because the port budgets take their reference
# from the clock arrivals present at that moment. They are extracted again afterwards, since the loads that
# the constraints set are timed wrongly until the parasitics are read once more.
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
    set_wire_values
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::dont_use
    extract_for_timing
    read_constraints_on_wires $::eco_modes
    extract_for_timing
}

proc extract_for_timing {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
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

# A margin is a slack in ps, or +N for N ps above the worst slack found, which forces a repair.
proc margin_of {variable default worst} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        return $default
    }
    set value $::env($variable)
    if {[regexp {^\+([0-9.]+)$} $value -> above]} {
        return [expr {$worst + $above}]
    }
    if {![string is double -strict $value]} {
        error "$variable is $value, neither a slack in ps nor +N"
    }
    return $value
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
        set report $::eco_reports/${stage}_timing_${corner}_$mode.txt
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

# paths through the changed pins, at one corner in both modes
proc report_pins {corner pins} {
    foreach {mode sdc} $::eco_modes {
        foreach pin $pins {
            report_checks -scenes ${mode}_$corner -path_delay max -to $pin -fields {slew cap} -digits 1
            report_checks -scenes ${mode}_$corner -path_delay min -to $pin -digits 1
        }
    }
}

# netlist queries
proc find_register {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "register $name is missing"
    }
    return $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc master_kind {inst} {
    regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} kind
    return $kind
}

proc expect_kind {inst kinds} {
    if {[master_kind $inst] ni $kinds} {
        error "[$inst getName] is [[$inst getMaster] getName], expected one of $kinds"
    }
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

proc source_cell {net} {
    [driver_of [logical_source $net]] getInst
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

proc location_um {inst} {
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    format "(%.3f, %.3f) um" [expr {double($x) / $units}] [expr {double($y) / $units}]
}

# cells that changed master, for the check of the start cells
proc resized_cells {block cells_before} {
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $name
        }
    }
    return $resized
}

proc added_cells {block cells_before} {
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]] && ![is_fill $inst]} {
            lappend added $inst
        }
    }
    return $added
}

# A start cell must keep its place. The repair can shift neighbours to make room for a larger size, so every
# start cell goes back where it stood, and a resized cell that then overlaps another start cell or a macro
# takes its old master back. Fill is removed at this point. New cells are legalized afterwards.
proc keep_start_cells {block cells_before} {
    set db [ord::get_db]
    set returned {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} continue
        lassign [dict get $cells_before $name] master x y orient
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            $inst setOrient $orient
            $inst setLocation $x $y
            lappend returned $name
        }
    }
    if {[llength $returned]} {
        puts "eco: [llength $returned] start cells moved by the repair were put back: $returned"
    }

    # start cells by the bottom edge of their row, and taller cells apart
    set rows [dict create]
    set tall {}
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        if {![dict exists $cells_before [$inst getName]] || [is_fill $inst]} continue
        set box [$inst getBBox]
        set entry [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getDY] > $row_height} {
            lappend tall $entry
        } else {
            dict lappend rows [$box yMin] $entry
        }
    }

    set kept {}
    set undone {}
    foreach name [resized_cells $block $cells_before] {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set others $tall
        if {[dict exists $rows [$box yMin]]} {
            lappend others {*}[dict get $rows [$box yMin]]
        }
        set clash 0
        foreach entry $others {
            lassign $entry other x0 y0 x1 y1
            if {$other ne $inst && $x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
                set clash 1
                break
            }
        }
        if {$clash} {
            $inst swapMaster [$db findMaster [lindex [dict get $cells_before $name] 0]]
            lappend undone $name
        } else {
            lappend kept $name
        }
    }
    if {[llength $undone]} {
        puts "eco: [llength $undone] resized cells did not fit in place and keep their old master: $undone"
    }
    return $kept
}

# Legalizes new cells with every start cell locked where it stands, then routes again every net whose pins
# changed or whose cells changed.
proc place_and_route_changes {block cells_before nets_before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
                && [lrange [dict get $cells_before $name] 1 end] eq [lrange [cell_signature $inst] 1 end]} {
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
    detailed_route -output_drc $::eco_reports/$::eco_step.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -droute_end_iter 64
    return [lsort [dict keys $touched]]
}

# options that a tool adds to the repair, from an optional file
set setup_repair_options {}
set hold_repair_options {}
if {[info exists ::env(ECO_REPAIR_OPTIONS)] && $::env(ECO_REPAIR_OPTIONS) ne ""} {
    source $::env(ECO_REPAIR_OPTIONS)
}

# Setup repair by sizes and buffers only. No buffer is removed and the clock tree stays, so that the start cells
# keep their places and the frozen clock tree holds.
proc repair_setup {block margin} {
    lassign [snapshot $block] cells_before nets_before
    global_route -start_incremental
    repair_timing -setup -setup_margin $margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp -skip_size_down {*}$::setup_repair_options
    set resized [keep_start_cells $block $cells_before]
    set routed [place_and_route_changes $block $cells_before $nets_before]
    list [added_cells $block $cells_before] $resized $routed
}

# hold repair by buffers, within 1% of the cells
proc repair_hold {block margin} {
    lassign [snapshot $block] cells_before nets_before
    global_route -start_incremental
    repair_timing -hold -hold_margin $margin -max_buffer_percent 1 -skip_size_down {*}$::hold_repair_options
    set resized [keep_start_cells $block $cells_before]
    set routed [place_and_route_changes $block $cells_before $nets_before]
    list [added_cells $block $cells_before] $resized $routed
}

proc change_lines {added resized routed} {
    set lines {}
    foreach inst $added {
        lappend lines "added [$inst getName] [[$inst getMaster] getName]"
    }
    foreach name $resized {
        lappend lines "resized $name"
    }
    foreach name $routed {
        lappend lines "rerouted $name"
    }
    return $lines
}

proc append_lines {file lines} {
    set channel [open $file a]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
}

proc place_fill {} {
    set fillers {}
    foreach vt {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
    global_connect
    check_placement
}

# scan chains
# A chain is followed back from a scan input through scan flops, buffers and inverters to its scan_in port, and
# gives the chain's index and the flops ahead of the cell.
proc scan_position {inst} {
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

# The chain lengths of the start layout's record, with the flops that the edit added (chain index to count).
proc write_chain_lengths {source grown} {
    set lines {}
    set found {}
    foreach line [split [read [set channel [open $source]]][close $channel] \n] {
        if {[regexp {^scan chain (\d+): (\d+) flops$} $line -> index length]} {
            if {[dict exists $grown $index]} {
                set line "scan chain $index: [expr {$length + [dict get $grown $index]}] flops"
                lappend found $index
            }
            lappend lines $line
        }
    }
    foreach index [dict keys $grown] {
        if {$index ni $found} {
            error "$source gives no length for scan chain $index"
        }
    }
    set channel [open $::eco_reports/scan_stitch.log w]
    puts $channel [join $lines \n]
    close $channel
}

# the flops among the loads of a net, by the pin they take it on
proc loads_on_pin {net pin} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
            lappend loads $iterm
        }
    }
    return $loads
}
