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

# sram clock lead on extracted wires
# The tree stage hangs each macro's gate on the tree by estimated wires, and routed, some gates arrive up to 10 ps
# later than estimated. Where a macro's clock pins lead the mean flop arrival at the slow corner by less than
# this, its gate and the buffers between the gate and the tree take the faster flavour of their cell, LVT or
# SLVT, whichever brings the lead nearest the aim. A flavour has the same footprint and pins, so only the nets
# of the swapped cells are routed again.
if {$sram_lead_least > 0} {
    set sram_clock_pins {clk wclk rclk}
    proc slow_arrival {pin} {
        with_output_to_variable text [list report_arrival -scene func_slow -digits 3 $pin]
        if {![regexp {\(lclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising lclk arrival at [get_full_name $pin]"
        }
        expr {($early + $late) / 2}
    }
    proc sram_lead {macro flop_mean} {
        set leads {}
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getName] ni $::sram_clock_pins} continue
            lappend leads [expr {$flop_mean - [slow_arrival [get_pins [get_full_name [get_cells [$macro getName]]]/[[$iterm getMTerm] getName]]]}]
        }
        tcl::mathfunc::min {*}$leads
    }
    proc set_flavour {cells masters flavour} {
        set order {R L SL}
        foreach cell $cells master $masters {
            regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem own
            if {[lsearch $order $flavour] > [lsearch $order $own]} {
                set master $stem$flavour
            }
            if {[[$cell getMaster] getName] eq $master} continue
            set kept [$cell isDoNotTouch]
            $cell setDoNotTouch 0
            $cell swapMaster [[ord::get_db] findMaster $master]
            $cell setDoNotTouch $kept
        }
    }

    set times {}
    foreach pin [all_registers -clock lclk -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match ICG* $master] && $master ni $macro_masters} {
            lappend times [slow_arrival $pin]
        }
    }
    set flop_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getName] ni $macro_masters} continue
        set lead [sram_lead $macro $flop_mean]
        if {$lead >= $sram_lead_least} continue

        # the hookup cells from the macro back to the tree
        set net {}
        foreach iterm [$macro getITerms] {
            if {[[$iterm getMTerm] getName] in $sram_clock_pins} {
                set net [$iterm getNet]
            }
        }
        set cells {}
        while {$net ne "NULL"} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq {} || ![string match clock_sram_* [$driver getName]]} break
            lappend cells $driver
            set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
        }
        set masters [lmap cell $cells { [$cell getMaster] getName }]

        set best R
        set best_lead $lead
        foreach flavour {L SL} {
            set_flavour $cells $masters $flavour
            set flavour_lead [sram_lead $macro $flop_mean]
            if {abs($flavour_lead - $sram_lead_aim) < abs($best_lead - $sram_lead_aim)} {
                set best $flavour
                set best_lead $flavour_lead
            }
        }
        set_flavour $cells $masters $best
        puts [format "eco: %s leads the flops by %.1f ps, %.1f ps with its hookup in %s" [$macro getName] $lead \
            [sram_lead $macro $flop_mean] [dict get {R RVT L LVT SL SLVT} $best]]
    }
}

# last setup and hold misses on extracted wires
# Setup is repaired only where it is missed, since each resized cell costs a rerouted net. Hold is repaired at
# both corners with a margin for the difference between this session's extraction and sign-off's.
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 2.0 -skip_pin_swap
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 {*}$hold_repair_options
