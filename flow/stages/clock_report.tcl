source flow/stages/load.tcl
set stage $::env(CLOCK_STAGE)
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 350.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 80.0}]

# three corners
# The slow corner is judged, the typical and fast ones are reported.
define_corners slow typical fast
foreach {corner suffix} {slow SS typical TT fast FF} {
    foreach vt {RVT LVT SLVT} {
        foreach lib [list AO_${vt}_${suffix}_nldm_211120.lib.gz INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                OA_${vt}_${suffix}_nldm_211120.lib.gz SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz SEQ_${vt}_${suffix}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_db $build/$stage.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_wire_values
if {[info exists ::env(CLOCK_SPEF)]} {
    foreach corner {slow typical fast} {
        read_spef -corner $corner $::env(CLOCK_SPEF)
    }
} else {
    estimate_parasitics -placement
}

# arrival of the rising edge at a pin, midway between early and late
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(lclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising lclk arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2}
}

# sinks of lclk
set flops {}
set macros {}
foreach pin [all_registers -clock lclk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
        lappend flops $pin
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            lappend macros [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
        }
    }
}
puts "clock report: [llength $flops] flop and [llength $macros] macro clock pins of lclk"
if {![llength $flops] || [llength $macros] != 37} {
    error "expected every flop and 37 macro clock pins on lclk"
}

proc unit_of {pin} {
    set name [get_full_name $pin]
    regexp {^([A-Za-z0-9_]+)[.]} $name -> name
    return $name
}

set failed 0
set report [open $build/reports/${stage}_clock.txt w]
foreach corner {slow typical fast} {
    set times {}
    set groups [dict create]
    foreach pin $flops {
        set time [arrival $pin $corner]
        lappend times $time
        dict lappend groups [unit_of $pin] $time
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set all $times
    puts $report "corner $corner"
    puts $report [format "  %-44s %6s %8s %8s %8s" group pins min_ps mean_ps max_ps]
    dict for {group values} $groups {
        puts $report [format "  %-44s %6d %8.1f %8.1f %8.1f" "flops $group" [llength $values] \
            [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
    foreach pin $macros {
        set time [arrival $pin $corner]
        lappend all $time
        puts $report [format "  %-44s %6d %8.1f %8s %8s  %+.1f from the flop mean" [get_full_name $pin] 1 $time "" "" [expr {$time - $mean}]]
    }
    set insertion [tcl::mathfunc::max {*}$all]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
    puts $report [format "  flop mean %.1f ps, insertion %.1f ps, skew %.1f ps over flops and macros" $mean $insertion $skew]
    if {$corner eq "slow"} {
        if {$insertion > $max_insertion} {
            puts $report "FAIL insertion $insertion ps is over $max_insertion ps at the slow corner"
            set failed 1
        }
        if {$skew > $max_skew} {
            puts $report "FAIL skew $skew ps is over $max_skew ps at the slow corner"
            set failed 1
        }
    }
}
close $report
puts [read [set channel [open $build/reports/${stage}_clock.txt]]][close $channel]
if {$failed} {
    error "clock targets missed"
}
