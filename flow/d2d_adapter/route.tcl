# capacity
# Lower layers keep room for pin access and the M2 rails, the upper ones for the long flit buses.
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3

# macro pin columns
# Where a macro's M4 pins fall on M5 tracks, the router drops a via straight onto each pin, and the via's M4
# enclosure reaches into the 0.1 um gap beside the supply pins, which breaks M4 spacing. An M5 blockage over
# the pin edge makes it reach the pins along M4 from the channel, as it does where they are off track.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pin_gap 0.1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low [expr {[$box yMin] / double($micron)}]
    set high [expr {[$box yMax] / double($micron)}]
    if {[$inst getOrient] eq "MY"} {
        set right [expr {[$box xMax] / double($micron)}]
        create_obstruction -region [list [expr {$right - $pin_gap}] $low $right $high] -layer M5
    } else {
        set left [expr {[$box xMin] / double($micron)}]
        create_obstruction -region [list $left $low [expr {$left + $pin_gap}] $high] -layer M5
    }
}
