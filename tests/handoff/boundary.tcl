source flow/$::env(BLOCK)/setup.tcl
source flow/stages/corners.tcl
set_thread_count $::env(THREADS)
set handoff $::env(HANDOFF)
set side $::env(BOUNDARY_SIDE)
set corner $::env(BOUNDARY_CORNER)
set mode $::env(BOUNDARY_MODE)

# Every signal port is timed on the flat block and on its model. The register port, its reset and the last
# scan chain are on rclk, the other ports on lclk. The chip will not drive the ports with zero slew, so the
# inputs, clocks too, take a fast edge of 30 ps and a slow one of 120 ps, each between two of the model's
# table points. The slow edge shows a model whose input wires do not follow the slew at the port.
set register_ports {reg_* rrst_n scan_in[15] scan_out[15]}
set input_slews {30.0 120.0}

# design
set db [ord::get_db]
if {$side eq "flat"} {
    foreach lib [corner_libraries $corner] {
        read_liberty $lib
    }
    read_db $build/12_finish.odb
    read_spef $build/12_finish.spef
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(BOUNDARY_LEF)
    read_liberty $::env(BOUNDARY_LIBERTY)
    read_verilog tests/cases/handoff_top.v
    link_design handoff_top
}
set output [open $::env(BOUNDARY_TABLE) w]

proc microns {value} {
    format %.3f [expr {double($value) / [[ord::get_db] getDbuPerMicron]}]
}
proc box_text {box} {
    join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}

# outline, pins and obstructions
# The flat side gives the pins as the floorplan placed them, the model side as the abstract draws them.
if {$side eq "flat"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    puts $output "size [microns [$die dx]] [microns [$die dy]]"
    foreach bterm [$block getBTerms] {
        set layers {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    lappend layers $layer
                } else {
                    puts $output "pin [$bterm getName] $layer [box_text $box]"
                }
            }
        }
        if {[llength $layers]} {
            puts $output "supply [$bterm getName] [lsort -unique $layers]"
        }
    }
} else {
    set master [$db findMaster $design]
    puts $output "size [microns [$master getWidth]] [microns [$master getHeight]]"
    foreach mterm [$master getMTerms] {
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    lappend layers $layer
                } else {
                    puts $output "pin [$mterm getName] $layer [box_text $box]"
                }
            }
        }
        if {[llength $layers]} {
            puts $output "supply [$mterm getName] [lsort -unique $layers]"
        }
    }
    set blocked {}
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} {
            dict set blocked [[$box getTechLayer] getName] 1
        }
    }
    puts $output "obstruction [lsort [dict keys $blocked]]"

    # ports of the Liberty cell against the pins of the abstract
    set cell [get_lib_cells */$design]
    foreach port [get_lib_pins -of_objects $cell] {
        set name [get_full_name $port]
        if {[$master findMTerm $name] eq "NULL"} {
            puts $output "liberty_only $name"
        }
    }
}

# constraints at the block's pins
# Clocks, case analysis, loads, derates and the ports without a hold check (the asynchronous resets) are
# taken from the standalone constraints of the mode and corner. The model carries the derates in its checks
# but not in its delays, which the chip derates again, so both sides take them. The macros' own derate names
# library cells that only the flat block holds. Both sides propagate the clocks, because with ideal clocks
# the timer leaves the block's own insertion out of the model's arcs.
set periods {}
set text [read [set channel [open $handoff/${design}_${mode}_$corner.sdc]]][close $channel]
foreach line [split $text \n] {
    if {[regexp {^create_clock -name (\w+) -period ([0-9.]+)} $line -> clock period]} {
        dict set periods $clock $period
        eval $line
    } elseif {[regexp {^(set_case_analysis|set_load|set_false_path -hold -from \[get_ports) } $line]} {
        eval $line
    } elseif {[string match set_timing_derate* $line] && ($side eq "flat" || ![string match *get_lib_cells* $line])} {
        eval $line
    }
}
set_propagated_clock [all_clocks]

set ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    # the clocks are named after their ports
    if {$direction ni {input output} || [dict exists $periods $name]} continue
    set clock lclk
    foreach pattern $register_ports {
        if {[string match $pattern $name]} {
            set clock rclk
        }
    }
    dict set ports $name [list $direction $clock]
    set_${direction}_delay 0.0 -clock $clock $port
}

# arcs
# With zero port delays and no clock latency outside the block, a port's setup or hold slack gives the arc
# itself. A port that neither side times (an unread input, or one held by case analysis) is left out, one
# that only one side times is written as missing on the other.
foreach input_slew $input_slews {
    set_input_transition $input_slew [all_inputs]
    dict for {name value} $ports {
        lassign $value direction clock
        set period [dict get $periods $clock]
        set late [get_property [get_ports $name] slack_max]
        set early [get_property [get_ports $name] slack_min]
        set late [expr {[string is double -strict $late] && abs($late) < 1e9 ? $late : ""}]
        set early [expr {[string is double -strict $early] && abs($early) < 1e9 ? $early : ""}]
        if {$direction eq "input"} {
            set values [list setup [expr {$late eq "" ? "missing" : $period - $late}] hold [expr {$early eq "" ? "missing" : -$early}]]
        } else {
            set values [list clock_to_output_max [expr {$late eq "" ? "missing" : $period - $late}] clock_to_output_min [expr {$early eq "" ? "missing" : $early}]]
        }
        foreach {kind value} $values {
            puts $output "arc $name $clock $kind [format %g $input_slew] $value"
        }
    }
}
dict for {clock period} $periods {
    puts $output "period $clock $period"
}
close $output
puts "boundary: $side arcs and pins of $mode at $corner written to $::env(BOUNDARY_TABLE)"
