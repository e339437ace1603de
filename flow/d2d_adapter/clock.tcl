set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# cells and limits
# The gates are synthesis' own cell. The trunk and H-tree take SLVT.
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_tie_cell TIEHIx1_ASAP7_75t_R
set clock_trunk_cell BUFx12f_ASAP7_75t_SL
set gate_fanout_limit 32
set gate_span 30.0
set gate_span_limit [expr {int($gate_span * $micron)}]
set always_enabled_size 32
set sram_drive_cell BUFx16f_ASAP7_75t_SL

set gate_master [$db findMaster $clock_gate_cell]
set tie_master [$db findMaster $clock_tie_cell]
set trunk_master [$db findMaster $clock_trunk_cell]
set link_clock [[$block findBTerm lclk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Members are {item x y}. Each half goes on being cut across its longer side until no group is over the count
# or the span, in database units of width plus height.
proc split_by_location {members limit span} {
    set xs [lmap entry $members { lindex $entry 1 }]
    set ys [lmap entry $members { lindex $entry 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $members] <= $limit && ($width + $height <= $span || [llength $members] == 1)} {
        return [list [lmap entry $members { lindex $entry 0 }]]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_by_location [lrange $sorted $half end] $limit $span]
}

proc flop_entries {iterms} {
    lmap iterm $iterms { list $iterm {*}[center_of [$iterm getInst]] }
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [center_of [$iterm getInst]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# A new gate copies the enables of its model, or is held open by a tie cell of its own.
proc new_gate {name clock enable test_enable} {
    set gate [odb::dbInst_create [ord::get_db_block] $::gate_master $name]
    [$gate findITerm CLK] connect $clock
    [$gate findITerm SE] connect $test_enable
    if {$enable eq ""} {
        set tie [odb::dbInst_create [ord::get_db_block] $::tie_master ${name}_tie]
        set enable [odb::dbNet_create [ord::get_db_block] ${name}_enable]
        [$tie findITerm H] connect $enable
        lappend ::always_enabled_ties $tie
    }
    [$gate findITerm ENA] connect $enable
    [$gate findITerm GCLK] connect [odb::dbNet_create [ord::get_db_block] ${name}_clock]
    return $gate
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# sram clock pins
# They leave the tree while it is built and are hung on gates of their own afterwards.
set sram_clock_pins {}
foreach iterm [$link_clock getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}

# gates over the limits
# A gate with more flops than the limit, or with flops spread wider than one leaf buffer serves, is copied,
# and its flops are shared out by location. Spread flops otherwise get two or three leaf levels, which made
# them the latest in the block.
set always_enabled_ties {}
set cloned 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} continue
    set output [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal] || [$iterm isClocked]} { set iterm } else continue }]
    set loads [lsearch -all -inline -not -exact $loads [$gate findITerm GCLK]]
    set groups [split_by_location [flop_entries $loads] $gate_fanout_limit $gate_span_limit]
    if {[llength $groups] == 1} continue
    set copy 0
    foreach group [lrange $groups 1 end] {
        set clone [new_gate "[$gate getName]_copy[incr copy]" [[$gate findITerm CLK] getNet] \
            [[$gate findITerm ENA] getNet] [[$gate findITerm SE] getNet]]
        move_loads $group [[$clone findITerm GCLK] getNet]
        place_at $clone {*}[centroid $group]
        incr cloned
    }
}
puts "clock gates: $cloned copies of gates over $gate_fanout_limit flops or $gate_span um"

# always-enabled gates
# Flops without a gate get one that is always open, of the same cell, so that every flop sees one gate delay.
set ungated {}
foreach iterm [$link_clock getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [$iterm isClocked] && [$iterm getInst] ne "NULL" \
            && [[[$iterm getInst] getMaster] getName] ne [$gate_master getName]} {
        lappend ungated $iterm
    }
}
set always_enabled {}
set index 0
foreach group [split_by_location [flop_entries $ungated] $always_enabled_size $gate_span_limit] {
    set gate [new_gate "clock_open_[incr index]" $link_clock "" $scan_enable]
    move_loads $group [[$gate findITerm GCLK] getNet]
    lassign [centroid $group] x y
    place_at $gate $x $y
    place_at [lindex $always_enabled_ties end] $x $y
    lappend always_enabled $gate
}
puts "clock gates: [llength $always_enabled] always-enabled gates for [llength $ungated] flops"

# sram gates
# Each macro gets an always-enabled gate beside its clock pins, and a strong buffer for the pins' 50 fF. Gate
# and pins stay off the tree while it is built, and the gate is hung on it by arrival afterwards.
set sram_drive_master [$db findMaster $sram_drive_cell]
set sram_gates [dict create]
set sram_cells {}
set sram_by_macro [dict create]
foreach iterm $sram_clock_pins {
    dict lappend sram_by_macro [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $sram_by_macro {
    set gate [new_gate "clock_sram_[incr index]" $link_clock "" $scan_enable]
    [$gate findITerm CLK] disconnect
    set box [[lindex $iterms 0] getBBox]
    set macro_box [[[lindex $iterms 0] getInst] getBBox]
    set x [expr {[$box xMin] < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - 2 * $micron : [$macro_box xMax] + 2 * $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    place_at $gate $x $y
    place_at [lindex $always_enabled_ties end] $x $y
    set drive [odb::dbInst_create $block $sram_drive_master "clock_sram_${index}_drive"]
    [$drive findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$drive findITerm Y] connect [odb::dbNet_create $block "clock_sram_${index}_pins"]
    place_at $drive $x $y
    dict set sram_gates $name [list $gate $drive]
    lappend sram_cells $gate $drive
}

# trunk
# The trunk climbs the west edge from the corner pin to mid-height and turns east to the centre of the core,
# with a buffer at the corner, the turn and the centre.
set left [$core xMin]
set right [$core xMax]
set bottom [$core yMin]
set top [$core yMax]
set middle_x [expr {($left + $right) / 2}]
set middle_y [expr {($bottom + $top) / 2}]
set pin_box [[$block findBTerm lclk] getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_points [list \
    [list $entry_x [expr {$bottom + 1 * $micron}]] \
    [list $entry_x $middle_y] \
    [list $middle_x $middle_y]]

proc new_buffer {name x y input} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::trunk_master $name]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
    [$buffer findITerm Y] connect $output
    $output setSigType CLOCK
    place_at $buffer $x $y
    lappend ::clock_structure $buffer
    return $buffer
}

set clock_structure {}
set feed $link_clock
set index 0
foreach point $trunk_points {
    set buffer [new_buffer "clock_trunk_[incr index]" {*}$point $feed]
    set feed [[$buffer findITerm Y] getNet]
}

# h-tree
# Three levels of branches end at eight taps, at the centres of the eighths of the core.
set width [expr {$right - $left}]
set height [expr {$top - $bottom}]
set branches [list [list $middle_x $middle_y $feed]]
foreach {level dx dy} [list 1 [expr {$width / 4}] 0 2 0 [expr {$height / 4}] 3 [expr {$width / 8}] 0] {
    set next {}
    set index 0
    foreach branch $branches {
        lassign $branch x y input
        foreach sign {-1 1} {
            set bx [expr {$x + $sign * $dx}]
            set by [expr {$y + $sign * $dy}]
            set buffer [new_buffer "clock_htree_${level}_[incr index]" $bx $by $input]
            lappend next [list $bx $by [[$buffer findITerm Y] getNet]]
        }
    }
    set branches $next
}
set taps $branches

# gates to taps
# Every flop gate of lclk hangs on its nearest tap.
set tap_nets {}
set moved 0
foreach iterm [$link_clock getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] ne $gate_master} continue
    lassign [center_of $inst] x y
    set best {}
    set best_distance {}
    foreach tap $taps {
        lassign $tap tx ty net
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    move_loads [list $iterm] $best
    incr moved
}
foreach tap $taps {
    lappend tap_nets [lindex $tap 2]
}
puts "clock gates: $moved gates on [llength $taps] taps"

