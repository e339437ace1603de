source flow/stages/load.tcl
source flow/stages/queue_pairs.tcl
read_db $build/$::env(CHECK_STAGE).odb
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

# utilization
# Standard cells with scan, repair buffers and taps, and the macros, over the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% is outside %s to %s%%" $utilization $low $high]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 2.0) > 0.01} {
    fail [format "outline is %.3f:1, not 2:1" $aspect]
}

# keep-outs
# No standard cell may stand within the halo of a macro.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo [expr {round($macro_halo * $micron) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
            [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] stands in the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells stand in macro keep-outs"
}

# pin sides
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
        }
    }
    error "port $name has no pin shape"
}

proc edge_of {name} {
    lassign [pin_box $name] x y
    set die [[ord::get_db_block] getDieArea]
    set reach [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 2}]
    if {$y - [$die yMin] <= $reach} { return south }
    if {[$die yMax] - $y <= $reach} { return north }
    if {[$die xMax] - $x <= $reach} { return east }
    if {$x - [$die xMin] <= $reach} { return west }
    return inside
}

set lane_bounds {}
for {set lane 0} {$lane < 20} {incr lane} {
    set xs {}
    for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
        foreach port [list "phy_tx_flit\[$bit\]" "phy_rx_flit\[$bit\]"] {
            if {[edge_of $port] ne "south"} {
                fail "$port is on the [edge_of $port] edge, not south"
            }
            lappend xs [lindex [pin_box $port] 0]
        }
    }
    lappend lane_bounds [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
for {set lane 1} {$lane < 20} {incr lane} {
    if {[lindex $lane_bounds $lane 0] <= [lindex $lane_bounds $lane-1 1]} {
        fail "phy lane $lane does not lie east of lane [expr {$lane - 1}]"
    }
}
foreach port {lclk lrst_n} {
    if {[edge_of $port] ne "south" || [lindex [pin_box $port] 0] >= [lindex $lane_bounds 0 0]} {
        fail "$port is not at the west end of the south edge"
    }
}
set half_height [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match core_* $name] && [edge_of $name] ne "north"} {
        fail "$name is on the [edge_of $name] edge, not north"
    }
    if {[regexp {^(reg_|scan_|rclk$|rrst_n$)} $name]} {
        if {[edge_of $name] ne "east" || [lindex [pin_box $name] 1] < $half_height} {
            fail "$name is not at the north end of the east edge"
        }
    }
}

# macro orientation
# A macro's pins face the side where its pin shapes lie once it is placed.
proc pin_side {inst} {
    set box [$inst getBBox]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    set xs {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                lappend xs [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
            }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set west [expr {$mean < [[$inst getMaster] getWidth] / 2}]
    if {[$inst getOrient] in {MY R180}} {
        set west [expr {!$west}]
    }
    expr {$west ? "west" : "east"}
}

proc free_room {inst side} {
    set box [$inst getBBox]
    set room 1e12
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} continue
        set obox [$other getBBox]
        if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
        if {$side eq "west" && [$obox xMax] <= [$box xMin]} {
            set room [expr {min($room, [$box xMin] - [$obox xMax])}]
        }
        if {$side eq "east" && [$obox xMin] >= [$box xMax]} {
            set room [expr {min($room, [$obox xMin] - [$box xMax])}]
        }
    }
    return $room
}

set least_channel [expr {6.0 * $micron}]
set replay_count 0
set queue_count 0
foreach inst $macros {
    set name [plain_name $inst]
    set side [pin_side $inst]
    if {[regexp $replay_pattern $name -> k]} {
        incr replay_count
        if {$side ne "west" || [free_room $inst west] < $least_channel} {
            fail "replay macro $name does not face a free channel to the west"
        }
        lassign [$inst getLocation] x
        set lanes [lrange $lane_bounds [expr {4 * $k}] [expr {4 * $k + 3}]]
        if {$x < [lindex $lanes 0 0] - 2 * $micron || [[$inst getBBox] xMax] > [lindex $lanes 3 1] + 2 * $micron} {
            fail "replay macro $name does not stand beside phy lanes [expr {4 * $k}] to [expr {4 * $k + 3}]"
        }
    } elseif {[regexp $queue_pattern $name -> lane bank]} {
        incr queue_count
        foreach banks [queue_lane_pairs $lane] {
            if {$bank in $banks} {
                set facing [expr {[lsearch $banks $bank] ? "west" : "east"}]
            }
        }
        if {$side ne $facing || [free_room $inst $facing] < $least_channel} {
            fail "queue macro $name does not face its pair's channel to the $facing"
        }
    } else {
        fail "macro $name belongs to no band"
    }
}
if {$replay_count != 5 || $queue_count != 16} {
    fail "found $replay_count replay and $queue_count queue macros, expected 5 and 16"
}

# chains
proc driven_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq {}} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return none
}

# A scan path may pass a tree of buffers and inverters that repair put on it.
proc next_scan_input {net} {
    set inputs {}
    set pending [list $net]
    for {set step 0} {$step < 256 && [llength $pending]} {incr step} {
        set pending [lassign $pending net]
        foreach iterm [driven_loads $net] {
            set cell [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $iterm
            } elseif {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                lappend pending [[$cell findITerm Y] getNet]
            }
        }
    }
    return $inputs
}

proc flop_loads {net} {
    set loads {}
    set pending [list $net]
    for {set step 0} {$step < 256 && [llength $pending]} {incr step} {
        set pending [lassign $pending net]
        foreach iterm [driven_loads $net] {
            set cell [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                lappend pending [[$cell findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

proc reaches_port {net port} {
    set pending [list $net]
    for {set step 0} {$step < 256 && [llength $pending]} {incr step} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [driven_loads $net] {
            set cell [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
                lappend pending [[$cell findITerm Y] getNet]
            }
        }
    }
    return 0
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[string match SDFH* [$master getName]]} {
        incr scan_flops
        set on_chain([$inst getName]) 0
    } else {
        incr plain_flops
        fail "[$inst getName] is a [$master getName], not a scan flop"
    }
}
set chain_count [expr {$scan_chains_link + $scan_chains_register}]
if {$chain_count != 16} {
    fail "the settings ask for $chain_count chains, not 16"
}
for {set chain 0} {$chain < 16} {incr chain} {
    set expected [expr {$chain < 15 ? "lclk" : "rclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last {}
    while {1} {
        set inputs [next_scan_input $net]
        if {[llength $inputs] != 1} break
        set inst [[lindex $inputs 0] getInst]
        if {$on_chain([$inst getName])} {
            fail "scan chain $chain loops at [$inst getName]"
            break
        }
        set on_chain([$inst getName]) 1
        set root [clock_root [$inst findITerm CLK]]
        if {$root ne $expected} {
            fail "scan chain $chain holds [$inst getName] on $root, not $expected"
        }
        if {[regexp {^(.*)\.first(\$.*)?$} [plain_name $inst] -> stem]} {
            set loads [lsort -unique [lmap iterm [flop_loads [[$inst findITerm QN] getNet]] { plain_name [$iterm getInst] }]]
            if {$loads ne [list "$stem.second[lindex [regexp -inline {\$.*$} [plain_name $inst]] 0]"]} {
                fail "synchronizer first stage [$inst getName] drives $loads"
            }
        }
        set last $inst
        set net [[$inst findITerm QN] getNet]
        incr length
    }
    if {![reaches_port $net "scan_out\[$chain\]"]} {
        fail "scan chain $chain does not end at scan_out\[$chain\]"
    }
    if {$last ne {} && [regexp {\.first(\$.*)?$} [plain_name $last]]} {
        fail "scan chain $chain ends on synchronizer first stage [$last getName]"
    }
    puts "scan chain $chain: $length flops on $expected"
}
set missing 0
foreach {name stitched} [array get on_chain] {
    if {!$stitched} {
        incr missing
    }
}
if {$missing} {
    fail "$missing of $scan_flops scan flops are on no chain"
}

# test controls
# scan_en and scan_mode reach only scan enables and clock gate test enables, through buffers and pairs of
# inverters alone, and no net of their trees drives more than 64 pins.
foreach port {scan_en scan_mode} {
    set pending [list [[$block findBTerm $port] getNet] 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        set loads [driven_loads $net]
        if {[llength $loads] > 64} {
            fail "$port net [$net getName] drives [llength $loads] pins, with no buffer tree"
        }
        foreach iterm $loads {
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend pending [[$cell findITerm Y] getNet] $inverted
            } elseif {[string match INV* $master]} {
                lappend pending [[$cell findITerm Y] getNet] [expr {!$inverted}]
            } elseif {$pin ne "SE" || $inverted} {
                fail "$port reaches $master [$cell getName]/$pin[expr {$inverted ? " inverted" : ""}]"
            }
        }
    }
}

# routing layers
# Signals route on M7 and below, and M8 and M9 carry only the supplies.
set top_signal [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top_signal ne "M7"} {
    fail "signal routing ends at $top_signal, not M7"
}
if {[lindex [split $signal_layers -] end] ne "M7"} {
    fail "the settings route signals on $signal_layers"
}
foreach bterm [$block getBTerms] {
    set name [plain_name $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni {M8 M9}} {
                    fail "supply pin $name is on [[$box getTechLayer] getName]"
                }
            }
        }
    } elseif {[lindex [pin_box $name] 2] in {M8 M9 Pad}} {
        fail "signal pin $name is on [lindex [pin_box $name] 2]"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        fail "signal net [$net getName] has special wires"
        break
    }
}

if {$failures} {
    error "$failures floorplan and scan checks failed on $::env(CHECK_STAGE)"
}
puts "floorplan and scan checks passed on $::env(CHECK_STAGE)"
