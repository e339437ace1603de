source flow/stages/load.tcl
source flow/stages/corners.tcl
open_corners 7_detail_place.odb

# gates, trunk and h-tree
source flow/$design/clock.tcl

# trees below the taps and gates
# Clock wires are priced on M5, where most of the tree is routed. The tree takes SLVT buffers to stay within
# the insertion budget. Trees are built only on the nets listed, the taps and every flop gate's output of both
# clocks, so the trunk, the H-tree and the macros' gates stay as placed.
set_wire_rc -clock -layer M5
set register_clock [[$block findBTerm rclk] getNet]
set tree_nets [concat $tap_nets [list $register_clock]]
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master || $gate in $sram_cells} continue
    set output [[$gate findITerm GCLK] getNet]
    if {[llength [$output getITerms]] > 1} {
        lappend tree_nets $output
    }
}
puts "clock tree: [llength $tree_nets] nets"
set clock_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_max_skew 30.0
set clock_cluster_size 32
unset_dont_use $clock_buffers
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -apply_ndr none -no_timing
set_dont_use $dont_use

# srams on their gates
dict for {name cells} $sram_gates {
    lassign $cells gate drive
    set clock_pin [$gate findITerm CLK]
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set upper [[[$iterm getInst] findITerm A] getNet]
        }
    }
    $clock_pin disconnect
    $clock_pin connect $upper
    set output [[$drive findITerm Y] getNet]
    foreach iterm $sram_clock_pins {
        if {[[$iterm getInst] getName] eq $name} {
            $iterm connect $output
        }
    }
}

# tap balance
# A tap with few gates gets a shallower tree than a crowded one. Each tap whose gates are clocked over one
# buffer stage before the latest tap's gets that many buffers right after its tap buffer.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc slow_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(lclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising lclk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
set tap_of_net [dict create]
foreach net $tap_nets {
    dict set tap_of_net [$net getName] $net
}
set gate_arrivals [dict create]
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} continue
    set net [[$gate findITerm CLK] getNet]
    while {![dict exists $tap_of_net [$net getName]]} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || [$driver getMaster] eq $gate_master} break
        set net [[$driver findITerm A] getNet]
    }
    if {![dict exists $tap_of_net [$net getName]]} continue
    dict lappend gate_arrivals [$net getName] [slow_arrival [get_pins [get_full_name [get_cells [$gate getName]]]/CLK]]
}
set tap_means [dict map {name values} $gate_arrivals { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
set tap_stage_delay 17.0
set delay_cells {}
dict for {name mean} $tap_means {
    set stages [expr {int(($latest - $mean) / $tap_stage_delay + 0.3)}]
    puts [format "tap %s: gates at %.1f ps, %d delay stages" $name $mean $stages]
    set net [dict get $tap_of_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [center_of [$iterm getInst]] x y
        }
    }
    for {set stage 1} {$stage <= $stages} {incr stage} {
        insert_buffer -net $name -buffer_cell $clock_trunk_cell -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
            -buffer_name ${name}_delay_$stage -net_name ${name}_delay_$stage
        lappend delay_cells {*}[get_cells ${name}_delay_$stage*]
    }
}
set_dont_touch [get_cells [lmap gate [concat $always_enabled $sram_cells $clock_structure] { $gate getName }]]
set_dont_touch $delay_cells
detailed_placement
check_placement

# port buffers
# Sign-off wants a buffer between every switching port and its logic. Inputs that still reach a flop or gate
# directly, and outputs driven straight from a flop (the scan chains' ends), get one at the pin, kept from
# later repair.
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in {lclk rclk}} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set box [$bterm getBBox]
    set name "port_buffer_[llength $port_buffers]"
    if {[$bterm getIoType] eq "INPUT"} {
        set first [[[lindex $iterms 0] getInst] getMaster]
        if {[llength $iterms] == 1 && [string match BUF* [$first getName]]} continue
        insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name $name -net_name ${name}_out \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set driver {}
        foreach iterm $iterms {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getMaster]
            }
        }
        if {$driver eq {} || [regexp {^(BUF|INV)} [$driver getName]]} continue
        # The flop's output also feeds logic, so only the pin moves to the buffer.
        set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] $name]
        set output [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $bterm disconnect
        $bterm connect $output
        place_at $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        continue
    }
    lappend port_buffers {*}[get_cells $name*]
}
puts "port buffers: [llength $port_buffers]"
if {[llength $port_buffers]} {
    set_dont_touch $port_buffers
}
detailed_placement

# timing against the tree
# Port budgets count from the mean flop arrival, so the constraints are read again once the tree stands.
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $build/reports
report_clock_latency > $build/reports/8_cts_latency_before.txt

# The hold margin covers the step from estimated to extracted wires at the fast corner.
set setup_margin 5.0
set hold_margin 8.0
set hold_buffer_percent 15
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

estimate_parasitics -placement
set report $build/reports/8_cts_timing.txt
write_timing_report $report
puts [read [set channel [open $report]]][close $channel]

save_stage 8_cts
