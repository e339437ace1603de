# queue write registers
# Each lane's write data, write address and write enables reach the four queue macros of that lane, two in each of
# its two channels. Placed by wire length alone, the write registers of all four lanes sat by the crossbar in the
# middle of the die, and their wires ran to the lanes over the queue macros on M6, the only horizontal routing
# layer over a macro. Each lane's write registers, with the inverters between a register and the macro pins, go
# into a region under the lane's macros, so that its wires reach the lane from below and cross no other lane's
# macros. The cells are found from the macros' write pins, back through one-input cells to the register.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

proc write_chain {net} {
    set chain {}
    set start [$net getName]
    while {[set driver [driver_of $net]] ne {}} {
        lappend chain $driver
        if {[[$driver getMaster] isSequential]} {
            return $chain
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    error "queue write net $start does not come from a register through one-input cells"
}

set lanes [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp $queue_pattern [string map {\\ {}} [$inst getName]] -> lane bank]} continue
    dict lappend lanes $lane $inst
}
if {[dict size $lanes] != 4} {
    error "found queue macros of [dict size $lanes] lanes, expected 4"
}

set halo [expr {round($macro_halo * $micron)}]
foreach lane [lsort [dict keys $lanes]] {
    set left {}
    set right {}
    set bottom {}
    set cells [dict create]
    foreach inst [dict get $lanes $lane] {
        set box [$inst getBBox]
        lappend left [$box xMin]
        lappend right [$box xMax]
        lappend bottom [$box yMin]
        foreach iterm [$inst getITerms] {
            if {![regexp {^(wdata_in|waddr_in|wen_in)} [[$iterm getMTerm] getName]]} continue
            foreach cell [write_chain [$iterm getNet]] {
                dict set cells [$cell getName] $cell
            }
        }
    }
    set top [expr {[tcl::mathfunc::min {*}$bottom] - $halo}]
    set box [list [tcl::mathfunc::min {*}$left] [expr {$top - round($queue_write_band * $micron)}] \
        [tcl::mathfunc::max {*}$right] $top]
    set region [odb::dbRegion_create $block queue_write_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region queue_write_$lane]
    foreach cell [dict values $cells] {
        if {[$cell getGroup] ne "NULL"} {
            error "[$cell getName] feeds the queue macros of lanes [[$cell getGroup] getName] and $lane"
        }
        $group addInst $cell
    }
    puts [format "queue write region %s: %d cells in (%.2f %.2f) - (%.2f %.2f)" $lane [dict size $cells] \
        {*}[lmap value $box {expr {$value / double($micron)}}]]
}
