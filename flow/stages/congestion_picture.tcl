source flow/$::env(BLOCK)/setup.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# The heat map comes from a global route of the same placement with the flow's capacities and macro pin
# obstructions, by the open router, so it shows where demand crowds and not the flow router's own overflow.
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/$design/route.tcl
global_route -allow_congestion -congestion_iterations 50

foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_heatmap Routing ShowNumbers 0
# The map is drawn only once it is built from the route of this session (else GUI-0066).
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
exit
