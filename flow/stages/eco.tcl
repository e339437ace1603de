source flow/stages/load.tcl
source flow/stages/corners.tcl
set ::clock_tree_built 1
set_thread_count 8

# extracted wires
if {$constraints_on_wires} {
    open_modes 10_detail_route.odb 0
    set block [ord::get_db_block]
    source flow/stages/port_reference.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    read_constraints_on_wires $modes
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    file mkdir $build/reports
    set channel [open $build/reports/11_eco_port_reference.txt w]
    set reference_failures 0
    foreach corner {slow fast} {
        lassign [report_port_reference $corner] failures lines
        puts $channel [join $lines \n]
        incr reference_failures $failures
    }
    close $channel
    if {$reference_failures} {
        error "$reference_failures port budget references are off their corner's mean"
    }
} else {
    open_modes 10_detail_route.odb
    set block [ord::get_db_block]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# connections before the edits
proc net_signature {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc cell_signature {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_signature $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_signature $inst]
}

# edits
global_route -start_incremental
source flow/$design/eco.tcl

# Cells that the edits left alone are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_signature $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# nets to route again
# A net is routed again when its pins changed or one of its cells was resized or moved.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_signature $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
        dict set touched $name $net
    }
}
puts "eco: [dict size $touched] nets routed again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/11_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64

save_stage 11_eco

# timing on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set report $build/reports/11_eco_timing.txt
write_timing_report $report
puts [read [set channel [open $report]]][close $channel]
write_mode_reports 11_eco
