source flow/stages/load.tcl
open_stage 3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# flops to scan flops
# SDFH has the pins of DFFHQN plus SE and SI, and the same QN output, so each flop keeps its name, clock, data
# and polarity. SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set cell [$master getName]
    if {[string match ICG* $cell] || [$master isBlock]} continue
    if {![regexp {^DFFHQNx([12])_ASAP7_75t_(R|L|SL)$} $cell -> size vt]} {
        error "[$inst getName] is a $cell, which has no scan twin"
    }
    set connections {}
    foreach pin {CLK D QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

# clock gates
# Every clock gate must open in shift. Gates that synthesis inferred have their test enable tied low, and take
# scan_en here; an instantiated gate must already have scan_en or scan_mode.
proc tied_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set scan_mode [[$block findBTerm scan_mode] getNet]
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable || $net eq $scan_mode} continue
    if {$net eq "NULL" || [tied_low $net]} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr retied
    } else {
        error "clock gate [$inst getName] has its test enable on [$net getName]"
    }
}
puts "scan swap: $retied inferred clock gates take scan_en"

global_connect
save_stage 4_scan_swap
