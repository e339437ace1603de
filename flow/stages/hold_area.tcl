source flow/$::env(BLOCK)/setup.tcl
set limit [expr {[info exists ::env(HOLD_AREA_MAX_PCT)] ? $::env(HOLD_AREA_MAX_PCT) : 10.0}]
read_db $build/$::env(CHECK_STAGE).odb

# Hold buffers are the cells that hold repair named hold<N>. Standard-cell area leaves out fillers, decaps
# and taps.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($micron) / $micron}]
    set area [expr {$area + $cell_area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $cell_area}]
        incr hold_cells
    }
}
if {$area == 0} {
    error "no standard cells in $::env(CHECK_STAGE)"
}
set share [expr {100.0 * $hold_area / $area}]
puts [format "hold buffers: %d cells, %.1f of %.1f um2 of standard cells, %.2f%% (limit %.1f%%)" $hold_cells $hold_area $area $share $limit]
if {$share > $limit} {
    error [format "FAIL hold buffers take %.2f%% of the standard-cell area, over %.1f%%" $share $limit]
}
