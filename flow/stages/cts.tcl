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
    if {[$gate getMaster] ne $gate_master || $gate in $sram_cells} continue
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

# srams on the tree
# Each macro's gate hangs on a buffered clock net near it through one to three buffers, the later ones where the
# nets' arrivals lie too far apart. The choice is the one whose estimate brings the macro's pins closest to the
# lead before the mean flop arrival at the slow corner. The estimate adds the buffers to the arrival at the net's
# pin nearest the gate, plus the macro's own delay, which is measured on a first hookup. Each round measures the
# result, corrects that delay by the error and chooses again for macros off the target, because the new loads
# also move the nets' and the flops' arrivals. Each macro ends on the best hookup measured.
set sram_lead 25.0
set sram_stages_max 3
set sram_tolerance 5.0
set sram_rounds 8
proc flop_spread {} {
    set times {}
    foreach pin [all_registers -clock lclk -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match ICG* $master] && $master ni $::macro_masters} {
            lappend times [slow_arrival $pin]
        }
    }
    list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] [llength $times]
}
estimate_parasitics -placement
lassign [flop_spread] flop_mean flop_latest flop_count
puts [format "srams: mean flop arrival %.1f ps, latest %.1f ps over %d flops, before the macros are hung on" \
    $flop_mean $flop_latest $flop_count]

# buffered nets of lclk above the gates
set clock_nets {}
set frontier [list $link_clock]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            lappend clock_nets $output
            lappend next $output
        }
    }
    set frontier $next
}

proc pin_of {iterm} {
    get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]
}

# the pin of a net nearest an instance, and its distance in microns
proc nearest_pin {net inst} {
    lassign [center_of $inst] x y
    set best {}
    foreach iterm [$net getITerms] {
        if {[string match clock_sram_* [[$iterm getInst] getName]]} continue
        lassign [center_of [$iterm getInst]] px py
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double($::micron)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $iterm $distance]
        }
    }
    return $best
}

proc sram_arrival {drive} {
    set times {}
    foreach iterm [[[$drive findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend times [slow_arrival [pin_of $iterm]]
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The gate's buffers are made again at each hookup. The first is a small one at the net's pin nearest the gate,
# so that the tree carries only its input and the long wire hangs on the buffer.
set sram_tap_cell BUFx6f_ASAP7_75t_SL
set sram_tap_master [$db findMaster $sram_tap_cell]
proc hang_sram {gate net stages} {
    set block [ord::get_db_block]
    set name [$gate getName]
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
        $clock_pin disconnect
    }
    for {set stage 1} {[set buffer [$block findInst ${name}_delay_$stage]] ne "NULL"} {incr stage} {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    set location [center_of [[lindex [nearest_pin $net $gate] 0] getInst]]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block [expr {$stage == 1 ? $::sram_tap_master : $::trunk_master}] ${name}_delay_$stage]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_delay_${stage}_out]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        place_at $buffer {*}$location
        set location [center_of $gate]
    }
    $clock_pin connect $net
}

# first hookup on the nearest net
set sram_choice [dict create]
dict for {name cells} $sram_gates {
    lassign $cells gate drive
    foreach iterm $sram_clock_pins {
        if {[[$iterm getInst] getName] eq $name} {
            $iterm connect [[$drive findITerm Y] getNet]
        }
    }
    set best {}
    foreach net $clock_nets {
        set distance [lindex [nearest_pin $net $gate] 1]
        if {$best eq {} || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    hang_sram $gate $best 1
    dict set sram_choice $name [list $best 1 {}]
}

# A macro that missed tries one buffer more or less on the same net first, and otherwise the estimate's best
# untried choice. A near net and fewer buffers win over a choice that arrives only a little closer.
set reach_weight 0.1
set stage_weight 0.5
set open [dict keys $sram_gates]
set sram_delay [dict create]
set sram_tried [dict create]
for {set round 1} {$round <= $sram_rounds} {incr round} {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    lassign [flop_spread] flop_mean
    set sram_target [expr {$flop_mean - $sram_lead}]
    dict for {name cells} $sram_gates {
        lassign $cells gate drive
        lassign [dict get $sram_choice $name] net stages estimate
        set time [sram_arrival $drive]
        if {$estimate eq {}} {
            set at [slow_arrival [pin_of [lindex [nearest_pin $net $gate] 0]]]
            dict set sram_delay $name [expr {$time - $at - $stages * $tap_stage_delay}]
        } elseif {$name in $open} {
            dict set sram_delay $name [expr {[dict get $sram_delay $name] + $time - $estimate}]
        }
        set error [expr {abs($time - $sram_target)}]
        dict set sram_tried $name [list $net $stages] [expr {$time - $flop_mean}]
        if {$estimate ne {} && $error <= $sram_tolerance} {
            set open [lsearch -all -inline -not -exact $open $name]
        } elseif {$name ni $open} {
            lappend open $name
        }
    }
    puts [format "srams: round %d, %d of %d macros off the target by more than %.1f ps" $round [llength $open] \
        [dict size $sram_gates] $sram_tolerance]
    if {$round == $sram_rounds || ![llength $open]} break
    foreach name $open {
        lassign [dict get $sram_gates $name] gate drive
        lassign [dict get $sram_choice $name] net stages
        set step [expr {[dict get $sram_tried $name [list $net $stages]] + $sram_lead < 0 ? 1 : -1}]
        set best {}
        if {$stages + $step >= 1 && $stages + $step <= $sram_stages_max && ![dict exists $sram_tried $name [list $net [expr {$stages + $step}]]]} {
            set at [slow_arrival [pin_of [lindex [nearest_pin $net $gate] 0]]]
            incr stages $step
            set best [list $net $stages [expr {$at + $stages * $tap_stage_delay + [dict get $sram_delay $name]}]]
        }
        if {$best eq {}} {
            foreach net $clock_nets {
                lassign [nearest_pin $net $gate] iterm distance
                if {$distance > $sram_reach} continue
                set at [slow_arrival [pin_of $iterm]]
                for {set stages 1} {$stages <= $sram_stages_max} {incr stages} {
                    if {[dict exists $sram_tried $name [list $net $stages]]} continue
                    set estimate [expr {$at + $stages * $tap_stage_delay + [dict get $sram_delay $name]}]
                    set cost [expr {abs($estimate - $sram_target) + $reach_weight * $distance + $stage_weight * $stages}]
                    if {$best eq {} || $cost < $best_cost} {
                        set best [list $net $stages $estimate]
                        set best_cost $cost
                    }
                }
            }
        }
        if {$best ne {}} {
            hang_sram $gate {*}[lrange $best 0 1]
            dict set sram_choice $name $best
        }
    }
}

# each macro on the hookup measured closest to the lead
dict for {name cells} $sram_gates {
    lassign $cells gate drive
    set best {}
    dict for {choice offset} [dict get $sram_tried $name] {
        if {$best eq {} || abs($offset + $sram_lead) < $best_error} {
            set best $choice
            set best_error [expr {abs($offset + $sram_lead)}]
        }
    }
    lassign $best net stages
    if {[lrange [dict get $sram_choice $name] 0 1] ne [list $net $stages]} {
        hang_sram $gate $net $stages
    }
    dict set sram_choice $name [list $net $stages]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        lappend sram_cells [$block findInst [$gate getName]_delay_$stage]
    }
}
estimate_parasitics -placement
lassign [flop_spread] flop_mean flop_latest
puts [format "srams: mean flop arrival %.1f ps, latest %.1f ps, with the macros hung on" $flop_mean $flop_latest]
dict for {name cells} $sram_gates {
    lassign $cells gate drive
    lassign [dict get $sram_choice $name] net stages
    set time [sram_arrival $drive]
    puts [format "sram %s: %.1f ps, %+.1f ps from the flop mean, on %s with %d buffers" $name $time \
        [expr {$time - $flop_mean}] [$net getName] $stages]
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
if {$constraints_on_wires} {
    estimate_parasitics -placement
}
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
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_options
detailed_placement
check_placement

estimate_parasitics -placement
set report $build/reports/8_cts_timing.txt
write_timing_report $report
puts [read [set channel [open $report]]][close $channel]

save_stage 8_cts
