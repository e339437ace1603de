source flow/stages/load.tcl
open_stage 5_global_place.odb

set block [ord::get_db_block]

# clock of a flop
# The clock net is followed back through buffers, inverters and clock gates to its port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq {}} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    error "the clock of [[$iterm getInst] getName] does not come from a port"
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops by domain
# A synchronizer's first stage is stitched right ahead of its own second stage, so that it drives that flop
# alone and no chain ends on it.
set flops [dict create lclk {} rclk {}]
set first_stages [dict create]
set by_name [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set by_name [plain_name $inst] $inst
}
dict for {name inst} $by_name {
    if {[regexp {^(.*)\.first(\$.*)?$} $name -> stem suffix]} {
        foreach second [dict keys $by_name "$stem.second*"] {
            dict set first_stages $name [dict get $by_name $second]
        }
    }
}
set second_stages [lmap second [dict values $first_stages] { plain_name $second }]
dict for {name inst} $by_name {
    if {$name in $second_stages} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
        error "$name is clocked from $root"
    }
    dict lappend flops $root $inst
}

# chains by location
# The link domain is cut into strips of equal flop count from west to east, and each chain runs south along
# the west half of its strip and back north along the east half, so that it starts and ends near the scan
# ports at the north end of the east edge.
proc order_strip {members} {
    set located [lmap inst $members { list $inst {*}[location $inst] }]
    set by_x [lsort -integer -index 1 $located]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 2 [lrange $by_x $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

proc cut_strips {members count} {
    set by_x [lsort -integer -index 1 [lmap inst $members { list $inst {*}[location $inst] }]]
    set total [llength $by_x]
    set strips {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * $total / $count}]
        set last [expr {($i + 1) * $total / $count - 1}]
        lappend strips [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
    }
    return $strips
}

set chains {}
foreach strip [cut_strips [dict get $flops lclk] $scan_chains_link] {
    lappend chains [order_strip $strip]
}
foreach strip [cut_strips [dict get $flops rclk] $scan_chains_register] {
    lappend chains [order_strip $strip]
}

# stitch
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

set index 0
set stitched 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    set length 0
    foreach inst $chain {
        set links [list $inst]
        if {[dict exists $first_stages [plain_name $inst]]} {
            lappend links [dict get $first_stages [plain_name $inst]]
        }
        foreach link $links {
            [$link findITerm SI] connect $previous
            set previous [output_net $link]
            incr length
        }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    $out disconnect
    $out connect $previous
    puts "scan chain $index: $length flops"
    incr stitched $length
    incr index
}
puts "scan stitch: $stitched flops on $index chains"

# tie-offs
# The scan outputs were tied low in the RTL. Tie cells and buffers left without a load are removed, spare
# cells aside.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads == 0} {
            set nets [lmap iterm [$inst getITerms] { $iterm getNet }]
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
        }
    }
}

save_stage 6_scan_stitch
