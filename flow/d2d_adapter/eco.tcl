# output ports far from their drivers
# Where placement left the cell that drives an output port farther than this reach from the pin, a buffer at the
# pin takes the port's wire, so that the wire on the port is short, as the hand-off's timing model takes it, and
# the long wire lies inside the block, where the model times it as a wire between cells.
if {$port_driver_reach > 0} {
    set micron [$block getDbUnitsPerMicron]
    set far_buffers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL"} continue
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} continue
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set box [$driver getBBox]
        set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($micron)}]
        if {$distance <= $port_driver_reach} continue
        # The port keeps its net and name, and the driver and the other loads move to a new net into the buffer.
        set name port_far_[llength $far_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] $name]
        set input [odb::dbNet_create $block ${name}_in]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $input
        }
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $net
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        lappend far_buffers $name
        puts [format "eco: %s drives %s from %.1f um, buffered at the pin" [$driver getName] [$bterm getName] $distance]
    }
    if {[llength $far_buffers]} {
        set_dont_touch [get_cells $far_buffers]
    }
}

# last setup and hold misses on extracted wires
# Setup is repaired only where it is missed, since each resized cell costs a rerouted net. Hold is repaired at
# both corners with a margin for the difference between this session's extraction and sign-off's.
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 2.0 -skip_pin_swap
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 {*}$hold_repair_options
