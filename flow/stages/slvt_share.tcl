source flow/$::env(BLOCK)/setup.tcl
set limit [expr {[info exists ::env(SLVT_MAX_PCT)] ? $::env(SLVT_MAX_PCT) : 28.0}]
read_db $build/$::env(CHECK_STAGE).odb

# Standard cells are counted without fillers, decaps and taps, which carry no logic.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {!$cells} {
    error "no standard cells in $::env(CHECK_STAGE)"
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt share: %d of %d standard cells, %.2f%% (limit %.1f%%)" $slvt $cells $share $limit]
if {$share > $limit} {
    error [format "FAIL slvt share %.2f%% is over %.1f%%" $share $limit]
}
