source flow/$::env(BLOCK)/setup.tcl
set net_name $::env(IR_NET)
set out $::env(IR_OUT)
file mkdir $out

# The picture needs the viewer, which waits after an error, so any error ends the session.
if {[catch {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $platform/lef/$macro.lef
    }
    read_def $::env(IR_DEF)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set micron [$block getDbUnitsPerMicron]

    # sheet resistance
    # The platform gives resistance per length at each layer's minimum width, so a square is that times the width.
    # It gives M8 and M9 none, and they take M7's square, 0.4 ohm. No Liberty is read, since the grid analysis
    # then takes its own power estimate in place of the instance powers below.
    set per_length {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02 M6 1.18619E-02
        M7 1.25311E-02}
    set per_cut {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03}
    set scale {}
    if {[info exists ::env(IR_SCALE)]} {
        set scale $::env(IR_SCALE)
    }
    dict for {name value} $per_length {
        set layer [$tech findLayer $name]
        set ohms [expr {1000.0 * $value * [$layer getWidth] / double($micron)}]
        if {[dict exists $scale $name]} {
            set ohms [expr {$ohms * [dict get $scale $name]}]
        }
        $layer setResistance $ohms
    }
    foreach name {M8 M9} {
        set ohms [[$tech findLayer M7] getResistance]
        if {[dict exists $scale $name]} {
            set ohms [expr {$ohms * [dict get $scale $name]}]
        }
        [$tech findLayer $name] setResistance $ohms
    }
    dict for {name value} $per_cut {
        set ohms [expr {1000.0 * $value}]
        if {[dict exists $scale $name]} {
            set ohms [expr {$ohms * [dict get $scale $name]}]
        }
        [$tech findLayer $name] setResistance $ohms
    }

    # instance power
    # Power per instance comes from a sign-off power run on the workload; each macro adds the specification's IR
    # allowance, as the sign-off's analysis does.
    set allowance {fakeregfile_128x64 3.0e-3 fakeram7_128x64 2.0e-3}
    set by_name [dict create]
    foreach inst [$block getInsts] {
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }
    set channel [open $::env(IR_POWER)]
    gets $channel
    set total 0.0
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name cell internal switching leakage watts
        if {[dict exists $allowance $cell]} {
            set watts [expr {$watts + [dict get $allowance $cell]}]
        }
        if {$watts <= 0} continue
        if {![dict exists $by_name $name]} {
            error "power report names $name, which the layout does not hold"
        }
        set_pdnsim_inst_power -inst [[dict get $by_name $name] getName] -power $watts
        set total [expr {$total + $watts}]
    }
    close $channel
    puts [format "ir map: %.1f mW over the instances" [expr {1000 * $total}]]

    foreach other [$block getNets] {
        if {[$other getSigType] eq "POWER"} {
            set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
        }
        if {[$other getSigType] eq "GROUND"} {
            set_pdnsim_net_voltage -net [$other getName] -voltage 0.0
        }
    }

    # feed points
    # The net's pins cover every M8 and M9 strap. They become plain wires, and a pin is made of the bump feed
    # points, 1.6 um squares on the M9 straps.
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $bpin
        }
    }
    set channel [open $::env(IR_SOURCES)]
    set sources [read $channel]
    close $channel
    set bterm [lindex [$net getBTerms] 0]
    set bpin [odb::dbBPin_create $bterm]
    set half [expr {round(0.8 * $micron)}]
    set count 0
    set first [string first "sources.$net_name = \[" $sources]
    set listed [string range $sources $first [string first "\]\n" $sources $first]]
    foreach {match x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} $listed] {
        set x [expr {round($x * $micron)}]
        set y [expr {round($y * $micron)}]
        odb::dbBox_create $bpin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        incr count
    }
    if {$count == 0} {
        error "no feed points for $net_name in $::env(IR_SOURCES)"
    }
    $bpin setPlacementStatus FIRM
    puts "ir map: $count feed points on $net_name"

    analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

    # drop by layer
    # The heat map of each layer is dumped on a 2 um grid, so that the drop on the upper mesh above the worst
    # point can be read beside the drop at the point.
    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop GridX 2
    gui::set_heatmap IRDrop GridY 2
    foreach layer {M1 M4 M5 M6 M7 M8 M9} {
        gui::set_heatmap IRDrop Layer $layer
        gui::set_heatmap IRDrop rebuild
        gui::dump_heatmap IRDrop $out/$net_name.$layer.csv
    }

    # picture
    # The map of M1, where the cells draw their current, over the die with the macros outlined.
    gui::set_heatmap IRDrop Layer M1
    gui::set_heatmap IRDrop rebuild
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Layers/*" visible false
    set die [$block getDieArea]
    save_image -width 1600 -area [list [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
        [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]] $out/$net_name.png
} message]} {
    puts "Error: $message"
    exit 1
}
exit
