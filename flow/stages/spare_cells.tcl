set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# macro keep-outs, in database units
set keepouts {}
set halo [expr {round(($macro_halo + 0.5) * $micron)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# An island that falls on a macro moves along x to the nearer side of it.
proc free_x {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return [free_x [expr {$x - $x0 < $x1 - $x ? $x0 - $::spare_island_half : $x1 + $::spare_island_half}] $y]
        }
    }
    return $x
}

set island_width 0
foreach {cell count} $spare_island {
    incr island_width [expr {$count * [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]}]
}
set spare_island_half [expr {$island_width / $spare_island_rows / 2}]

set link_clock [[$block findBTerm lclk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_R]
set column_pitch [expr {[$core dx] / $spare_columns}]
set island 0
set gates {}
set ties {}
foreach row_y $spare_rows {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set y [expr {[$core yMin] + round($row_y * $micron)}]
        set y [expr {$y - ($y - [$core yMin]) % $row_height}]
        set x [free_x [expr {round([$core xMin] + ($column + 0.5) * $column_pitch)}] $y]
        set name [format spare_%02d [incr island]]

        # one tie cell holds every input of the island low
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set low [odb::dbNet_create $block ${name}_low]
        [$tie findITerm L] connect $low
        lappend ties $tie

        # cells in rows left to right, the tie first
        set cells [list $tie]
        foreach {cell count} $spare_island {
            set kind [string tolower [regsub {x[0-9p]+$} $cell {}]]
            for {set i 1} {$i <= $count} {incr i} {
                set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${name}_${kind}_$i]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    switch [[$iterm getMTerm] getName] {
                        CLK { $iterm connect $link_clock }
                        SE { $iterm connect $scan_enable }
                        SI { }
                        default { $iterm connect $low }
                    }
                }
                lappend cells $inst
                if {![[$inst getMaster] isSequential]} {
                    lappend gates $inst
                }
            }
        }
        set left [expr {$x - $spare_island_half}]
        set at $left
        set line 0
        foreach inst $cells {
            if {$at - $left > 2 * $spare_island_half} {
                set at $left
                incr line
            }
            $inst setLocation $at [expr {$y + $line * $row_height}]
            $inst setPlacementStatus PLACED
            incr at [[$inst getMaster] getWidth]
        }
        puts [format "spare island %s at (%.2f, %.2f) um" $name [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
    }
}
global_connect

# Gates and tie cells are kept from repair. Flops stay free, since the clock tree builder refuses a flop it
# may not touch, and they join the scan chains at the stitch.
set_dont_touch [get_cells [lmap inst [concat $gates $ties] { $inst getName }]]
puts "spare cells: $island islands, [llength $gates] gates, $island flops, [llength $ties] tie cells"
