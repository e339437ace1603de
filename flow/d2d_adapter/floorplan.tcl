set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]

# Macro origins go on a 0.432 um grid in x (sites and M5 tracks) and a 2.16 um grid in y (rows and M4 tracks),
# so that their M4 pins stay on track in R0 and MY.
proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> first second]} {
            lappend found [list $inst $first $second]
        }
    }
    return $found
}

proc place_with_keepout {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    set box [$inst getBBox]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    create_blockage -region [list \
        [expr {[$box xMin] / double($micron) - $::macro_halo}] \
        [expr {[$box yMin] / double($micron) - $::macro_halo}] \
        [expr {[$box xMax] / double($micron) + $::macro_halo}] \
        [expr {[$box yMax] / double($micron) + $::macro_halo}]]
    $inst setPlacementStatus FIRM
}

# phy lanes
# lclk and lrst_n take the first 3 um of the south edge, and the 20 lanes share the rest from west to east.
set lane_start [expr {$core_left + 3.0}]
set lane_width [expr {($core_right - $lane_start) / 20.0}]

# replay macros
# Macro k holds flit bits 64k to 64k+63, which PHY lanes 4k to 4k+3 carry, so it stands at the east end of
# those lanes with its pins facing west into the channel where its data and hold buffers sit.
set replay [macros_of fakeram7_128x64 $replay_pattern]
if {[llength $replay] != 5} {
    error "found [llength $replay] replay macros, expected 5"
}
set replay_master [[ord::get_db] findMaster fakeram7_128x64]
set replay_width [expr {[$replay_master getWidth] / double($micron)}]
set replay_y [snap [expr {$core_bottom + $replay_band_bottom}] 2.16]
foreach entry $replay {
    lassign $entry inst k
    set span_end [expr {$lane_start + 4 * ($k + 1) * $lane_width}]
    set x [snap [expr {$span_end - $replay_width - 2 * $macro_halo}] 0.432]
    place_with_keepout $inst $x $replay_y R0
}

# queue macros
# Lane l takes a quarter of the width. Its banks stand in two pairs, the first of each pair mirrored, so that
# each pair's pins face one shared channel and the backs of neighbouring pairs meet across a blocked gap.
set queue [macros_of fakeregfile_128x64 $queue_pattern]
if {[llength $queue] != 16} {
    error "found [llength $queue] queue macros, expected 16"
}
set queue_master [[ord::get_db] findMaster fakeregfile_128x64]
set queue_width [expr {[$queue_master getWidth] / double($micron)}]
set pair_pitch [expr {($core_right - $core_left) / 8.0}]
set channel [expr {$pair_pitch - 2 * $queue_width - $queue_back_gap}]
set queue_y [expr {[snap [expr {$core_bottom + $queue_band_bottom}] 2.16] + $queue_y_offset}]
lassign $queue_orientations first_orientation second_orientation
source flow/stages/queue_pairs.tcl
foreach lane {0 1 2 3} {
    set lane_pairs($lane) [queue_lane_pairs $lane]
    puts "queue lane $lane: banks [join $lane_pairs($lane) { and }] share a channel"
}
foreach entry $queue {
    lassign $entry inst lane bank
    foreach banks $lane_pairs($lane) {
        if {$bank in $banks} {
            set pair [expr {2 * $lane + [lsearch $lane_pairs($lane) $banks]}]
            set side [lsearch $banks $bank]
        }
    }
    set pair_left [expr {$core_left + $queue_back_gap / 2 + $pair * $pair_pitch}]
    if {$side == 0} {
        place_with_keepout $inst [snap $pair_left 0.432] $queue_y $first_orientation
    } else {
        place_with_keepout $inst [snap [expr {$pair_left + $queue_width + $channel}] 0.432] $queue_y $second_orientation
    }
}

# replay to queue gap
# Above each replay macro only a few rows lie between its keep-out and the queue row's, and the wires between
# the two channels of a queue lane that do not cross the macros on M6 run through them. Global placement keeps
# them free of cells so that they stay a routing channel. The blockage is soft because the row-end taps of
# those rows stand in it.
set gap_bottom [expr {$replay_y + [$replay_master getHeight] / double($micron)}]
foreach entry $replay {
    set box [[lindex $entry 0] getBBox]
    create_blockage -soft -region [list \
        [expr {[$box xMin] / double($micron) - $macro_halo}] $gap_bottom \
        [expr {[$box xMax] / double($micron) + $macro_halo}] $queue_y]
}

# pins
proc vertical_track {x} {
    expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}
}

proc horizontal_track {y} {
    expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}
}

proc bus_bits {port width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$port\[$i\]"
    }
    return $bits
}

proc place_row {ports x_first x_last y layer} {
    set count [llength $ports]
    set step [expr {($x_last - $x_first) / double($count)}]
    set i 0
    foreach port $ports {
        set x [vertical_track [expr {$x_first + ($i + 0.5) * $step}]]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        incr i
    }
}

# south edge
place_pin -pin_name lclk -layer $pin_layer_vertical -location [list [vertical_track [expr {$core_left + 0.8}]] 0] -force_to_die_boundary
place_pin -pin_name lrst_n -layer $pin_layer_vertical -location [list [vertical_track [expr {$core_left + 1.8}]] 0] -force_to_die_boundary
for {set lane 0} {$lane < 20} {incr lane} {
    set ports {}
    for {set i 0} {$i < 16} {incr i} {
        set bit [expr {16 * $lane + $i}]
        lappend ports "phy_tx_flit\[$bit\]" "phy_rx_flit\[$bit\]"
    }
    set x_first [expr {$lane_start + $lane * $lane_width}]
    place_row $ports $x_first [expr {$x_first + $lane_width}] 0 $pin_layer_vertical
}

# north edge
# Data words sit over their queue lanes, words 0 and 1 west and 2 and 3 east, with the controls between them.
set north {}
foreach word {0 1} {
    for {set i 0} {$i < 64} {incr i} {
        set bit [expr {64 * $word + $i}]
        lappend north "core_tx_data\[$bit\]" "core_rx_data\[$bit\]"
    }
}
lappend north core_tx_valid core_tx_ready core_tx_start core_tx_end
lappend north {*}[bus_bits core_tx_channel 4] {*}[bus_bits core_tx_bytes 5] {*}[bus_bits core_tx_xon 16]
lappend north core_rx_valid core_rx_start core_rx_end
lappend north {*}[bus_bits core_rx_channel 4] {*}[bus_bits core_rx_bytes 5] {*}[bus_bits core_rx_ready 16]
foreach word {2 3} {
    for {set i 0} {$i < 64} {incr i} {
        set bit [expr {64 * $word + $i}]
        lappend north "core_tx_data\[$bit\]" "core_rx_data\[$bit\]"
    }
}
place_row $north $core_left $core_right $die_top $pin_layer_vertical

# east edge, north end
set east [list rclk rrst_n reg_req reg_write]
lappend east {*}[bus_bits reg_addr 8] {*}[bus_bits reg_wdata 32] reg_ack {*}[bus_bits reg_rdata 32]
lappend east scan_en scan_mode
for {set chain 0} {$chain < 16} {incr chain} {
    lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set y [expr {$core_top - 1.0}]
foreach port $east {
    place_pin -pin_name $port -layer $pin_layer_horizontal -location [list $die_right [horizontal_track $y]] -force_to_die_boundary
    set y [expr {$y - 0.288}]
}
