source flow/$::env(BLOCK)/setup.tcl
set database $::env(SPARE_DB)
if {[info exists ::env(SPARE_REACH)]} {
    set spare_reach $::env(SPARE_REACH)
}
read_db $database

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc center_um {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# spares by kind
# A spare is named spare_ISLAND_KIND_N, and is free while every input of it is on its island's tie net.
set spares [dict create]
set spare_area 0.0
set cell_area 0.0
set macro_area 0.0
set lines {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^(spare_\d+)_([a-z0-9]+)(_\d+)?$} [$inst getName] -> island kind]} continue
    set spare_area [expr {$spare_area + $area}]
    if {$kind eq "tie"} continue
    set free 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "${island}_low"} {
            set free 0
        }
    }
    lassign [center_um $inst] x y
    lappend lines [format "%-18s %-22s %8.2f %8.2f  %s" [$inst getName] [$master getName] $x $y [expr {$free ? "free" : "used"}]]
    if {$free} {
        dict lappend spares $kind [list $x $y]
    }
}
puts [format "%-18s %-22s %8s %8s  %s" spare cell x_um y_um state]
puts [join [lsort $lines] \n]
if {![dict size $spares]} {
    fail "no free spare cells in [file tail $database]"
}

# utilization with and without the spares
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
puts [format "utilization %.1f%% with the spares, %.1f%% without (spares %.1f um2 of %.0f um2 of cells)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $macro_area - $spare_area) / $core_area}] $spare_area $cell_area]

# reach
# Every row is sampled every step, and the Manhattan distance from each sample to the nearest free spare of
# a kind is swept forward and back along the row.
set step 0.5
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}
puts [format "\n%-8s %6s %10s  %s" kind free reach_um "farthest row point"]
dict for {kind places} $spares {
    set worst -1.0
    foreach row $rows {
        lassign $row x0 x1 y
        set count [expr {int(($x1 - $x0) / $step) + 1}]
        set distance [lrepeat $count 1e9]
        foreach place $places {
            lassign $place sx sy
            set j [expr {min($count - 1, max(0, round(($sx - $x0) / $step)))}]
            set d [expr {abs($y - $sy) + abs($x0 + $j * $step - $sx)}]
            if {$d < [lindex $distance $j]} {
                lset distance $j $d
            }
        }
        for {set j 1} {$j < $count} {incr j} {
            set d [expr {[lindex $distance $j-1] + $step}]
            if {$d < [lindex $distance $j]} {
                lset distance $j $d
            }
        }
        for {set j [expr {$count - 2}]} {$j >= 0} {incr j -1} {
            set d [expr {[lindex $distance $j+1] + $step}]
            if {$d < [lindex $distance $j]} {
                lset distance $j $d
            }
        }
        set j 0
        foreach d $distance {
            if {$d > $worst} {
                set worst $d
                set at [list [expr {$x0 + $j * $step}] $y]
            }
            incr j
        }
    }
    puts [format "%-8s %6d %10.1f  (%.1f, %.1f)" $kind [llength $places] $worst {*}$at]
    if {$worst > $spare_reach} {
        fail [format "the nearest free %s is %.1f um from (%.1f, %.1f), over %.1f um" $kind $worst {*}$at $spare_reach]
    }
}

if {$failures} {
    puts "FAIL spare cells: $failures failures"
    exit 1
}
puts "spare cells: every kind within [format %.1f $spare_reach] um of every row"
