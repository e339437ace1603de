# queue regions
# Each lane's write data, write address and write enables reach the four queue macros of that lane, two in each
# of its two channels, and each macro's read data joins the other three of its lane in the bank mux. Placed by
# wire length alone, the write registers of every lane sat by the crossbar in the middle of the die and the bank
# mux gates in either channel of their lane, and their wires crossed the queue macros on M6, the only horizontal
# routing layer over a macro. Here:
# - each lane's write registers, with the inverters between a register and the macro pins, go into a region under
#   the lane's macros, so that its wires reach the lane from below and cross no other lane's macros;
# - each write wire gets one buffer for each channel, in a region at the foot of that channel, so that the wire
#   runs between the channels under the macros and rises into each channel to its two macros;
# - each gate of the bank mux that reads two banks of one pair goes into a region of that pair's channel beside
#   the read pins, so that only its output leaves the channel;
# - each macro's write-mask pins share one tie cell (below).
# The cells are found from the macros' pins, back through one-input cells from the write pins.
source flow/stages/queue_pairs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    expr {round($value * $::micron)}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

# the register behind a write pin, and the one-input cells between them
proc write_chain {net} {
    set chain {}
    set start [$net getName]
    while {[set driver [driver_of $net]] ne {}} {
        lappend chain $driver
        if {[[$driver getMaster] isSequential]} {
            return $chain
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    error "queue write net $start does not come from a register through one-input cells"
}

proc region_group {name box} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    return [odb::dbGroup_create $region $name]
}

proc add_to_group {group insts} {
    foreach inst $insts {
        if {[$inst getGroup] ne "NULL"} {
            error "[$inst getName] belongs to [[$inst getGroup] getName] and [$group getName]"
        }
        $group addInst $inst
    }
    puts [format "%s: %d cells" [$group getName] [llength $insts]]
}

# the lane, pair and box of each queue macro
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp $queue_pattern [string map {\\ {}} [$inst getName]] -> lane bank]} continue
    set pair {}
    foreach banks [queue_lane_pairs $lane] {
        if {$bank in $banks} {
            set pair [lsearch [queue_lane_pairs $lane] $banks]
        }
    }
    lappend macros [list $inst $lane $pair]
}
if {[llength $macros] != 16} {
    error "found [llength $macros] queue macros, expected 16"
}

set halo [to_dbu $macro_halo]
foreach lane {0 1 2 3} {
    set lane_macros {}
    foreach entry $macros {
        if {[lindex $entry 1] == $lane} {
            lappend lane_macros $entry
        }
    }
    set left {}
    set right {}
    set bottom {}
    set top {}
    foreach entry $lane_macros {
        set box [[lindex $entry 0] getBBox]
        lappend left [$box xMin]
        lappend right [$box xMax]
        lappend bottom [$box yMin]
        lappend top [$box yMax]
    }
    set lane_left [tcl::mathfunc::min {*}$left]
    set lane_right [tcl::mathfunc::max {*}$right]
    set under_top [expr {[tcl::mathfunc::min {*}$bottom] - $halo}]
    set under_bottom [expr {$under_top - [to_dbu $queue_write_band]}]
    set channel_bottom [tcl::mathfunc::min {*}$bottom]

    # write registers and their inverters
    set write_cells [dict create]
    set write_nets [dict create]
    foreach entry $lane_macros {
        lassign $entry inst lane pair
        foreach iterm [$inst getITerms] {
            if {![regexp {^(wdata_in|waddr_in|wen_in)} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            foreach cell [write_chain $net] {
                dict set write_cells [$cell getName] $cell
            }
            dict lappend write_nets [$net getName] [list $iterm $pair]
        }
    }

    # one buffer for each channel on a write wire that reaches both channels
    set split_buffers {0 {} 1 {}}
    if {$queue_write_split} {
        set buffer_master [$db findMaster $queue_split_buffer]
        dict for {name pins} $write_nets {
            set pairs [lsort -unique [lmap pin $pins {lindex $pin 1}]]
            if {[llength $pairs] < 2} continue
            set net [$block findNet $name]
            foreach pair $pairs {
                set buffer [odb::dbInst_create $block $buffer_master queue_split_${lane}_${pair}_[llength [dict get $split_buffers $pair]]]
                set output [odb::dbNet_create $block [$buffer getName]_out]
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $output
                foreach pin $pins {
                    if {[lindex $pin 1] == $pair} {
                        [lindex $pin 0] disconnect
                        [lindex $pin 0] connect $output
                    }
                }
                $buffer setDoNotTouch 1
                dict lappend split_buffers $pair $buffer
            }
        }
        foreach pair {0 1} {
            # the channel lies between the pair's two macros
            set edges {}
            foreach entry $lane_macros {
                if {[lindex $entry 2] == $pair} {
                    set box [[lindex $entry 0] getBBox]
                    lappend edges [$box xMin] [$box xMax]
                }
            }
            set edges [lsort -integer $edges]
            set box [list [lindex $edges 1] $channel_bottom [lindex $edges 2] [expr {$channel_bottom + [to_dbu $queue_write_band]}]]
            add_to_group [region_group queue_split_${lane}_$pair $box] [dict get $split_buffers $pair]
        }
    }
    add_to_group [region_group queue_write_$lane [list $lane_left $under_bottom $lane_right $under_top]] \
        [dict values $write_cells]

    # the bank mux gates that read two banks of one pair, in that pair's channel
    if {$queue_read_height > 0} {
        set read_cells {0 {} 1 {}}
        set pair_of_bank [dict create]
        set channel_box [dict create]
        foreach pair {0 1} {
            set edges {}
            set tops {}
            foreach entry $lane_macros {
                if {[lindex $entry 2] != $pair} continue
                set box [[lindex $entry 0] getBBox]
                lappend edges [$box xMin] [$box xMax]
                lappend tops [$box yMax]
                regexp $queue_pattern [string map {\\ {}} [[lindex $entry 0] getName]] -> l bank
                dict set pair_of_bank $bank $pair
            }
            set edges [lsort -integer $edges]
            set top [tcl::mathfunc::min {*}$tops]
            dict set channel_box $pair [list [lindex $edges 1] [expr {$top - [to_dbu $queue_read_height]}] [lindex $edges 2] $top]
        }
        set gate_pairs [dict create]
        foreach entry $lane_macros {
            lassign $entry inst lane pair
            foreach iterm [$inst getITerms] {
                if {![string match rdata_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                    dict set gate_pairs [[$load getInst] getName] $pair 1
                }
            }
        }
        dict for {name pairs} $gate_pairs {
            if {[dict size $pairs] == 1} {
                dict lappend read_cells [dict keys $pairs] [$block findInst $name]
            }
        }
        foreach pair {0 1} {
            add_to_group [region_group queue_read_${lane}_$pair [dict get $channel_box $pair]] [dict get $read_cells $pair]
        }
    }
}

# write masks
# Synthesis ties the write-mask pins of all sixteen queue macros high through one tie cell, and the repair after
# placement gives each pin a tie cell of its own, 64 a macro at the foot of its channel. Each macro gets one tie
# cell for its mask pins, on a net that the repair keeps whole.
if {$queue_mask_tie} {
    set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![regexp $queue_pattern [string map {\\ {}} [$inst getName]]]} continue
        set tie [odb::dbInst_create $block $tie_master mask_tie_$count]
        set net [odb::dbNet_create $block mask_tie_${count}_net]
        [$tie findITerm H] connect $net
        foreach iterm [$inst getITerms] {
            if {![string match wmask_in* [[$iterm getMTerm] getName]]} continue
            set old [$iterm getNet]
            set driver [driver_of $old]
            if {$driver eq {} || ![string match TIEHI* [[$driver getMaster] getName]]} {
                error "[$inst getName] [[$iterm getMTerm] getName] is not tied high by a tie cell"
            }
            $iterm disconnect
            $iterm connect $net
            if {[llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
            }
        }
        $net setDoNotTouch 1
        incr count
    }
    puts "queue write masks: $count tie cells"
}
