source flow/$::env(BLOCK)/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The supply straps cover the whole core and would hide the cells and the rerouted wires.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}

# cells and nets of the ECO, from the stage's list of changes
set added {}
set rerouted {}
set channel [open $::env(PICTURE_CHANGES)]
while {[gets $channel line] >= 0} {
    lassign $line kind name
    switch $kind {
        added {lappend added $name}
        resized {lappend added $name}
        rerouted {lappend rerouted $name}
    }
}
close $channel
if {![llength $added]} {
    error "no added or resized cell in $::env(PICTURE_CHANGES)"
}

# The view is the box around the added cells, widened by the margin on every side.
set margin [expr {[info exists ::env(PICTURE_MARGIN)] ? $::env(PICTURE_MARGIN) : 12.0}]
set units [$block getDbUnitsPerMicron]
set box {}
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cell $name is not in $::env(PICTURE_DEF)"
    }
    set bbox [$inst getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {![llength $box]} {
        set box $corners
    } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
            [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
    select -type Inst -name $name -highlight 0
}
foreach name $rerouted {
    select -type Net -name $name -highlight 1
}
lassign $box x0 y0 x1 y1
set area [list [expr {$x0 / double($units) - $margin}] [expr {$y0 / double($units) - $margin}] \
    [expr {$x1 / double($units) + $margin}] [expr {$y1 / double($units) + $margin}]]
puts "eco picture: [llength $added] cells, [llength $rerouted] nets, area $area um"
# Wires and macro blockages are hidden, so that the cells and the highlighted ECO show.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M1" visible true
save_image -area $area -width 900 $::env(PICTURE_PNG)
exit
