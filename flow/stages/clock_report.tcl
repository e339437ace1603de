source flow/stages/load.tcl
set stage $::env(CLOCK_STAGE)
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 350.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 80.0}]
set sram_lead_min [expr {[info exists ::env(CLOCK_SRAM_LEAD_MIN)] ? $::env(CLOCK_SRAM_LEAD_MIN) : 15.0}]
set sram_lead_max [expr {[info exists ::env(CLOCK_SRAM_LEAD_MAX)] ? $::env(CLOCK_SRAM_LEAD_MAX) : 35.0}]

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
    set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
    foreach corner {slow typical fast} {
        read_spef -corner $corner $::env(CLOCK_SPEF)
    }
} else {
    set parasitics "estimated from placement"
    estimate_parasitics -placement
}

# arrival of the rising edge at a pin, midway between early and late
proc arrival {pin corner {clock lclk}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in $corner"
    }
    expr {($early + $late) / 2}
}

# sinks of both clocks
set flops {}
set flop_of_cell [dict create]
foreach pin [all_registers -clock lclk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master ni $macro_masters && ![string match ICG* $master]} {
        lappend flops $pin
        dict set flop_of_cell [get_full_name $cell] $pin
    }
}
set register_flops {}
foreach pin [all_registers -clock rclk -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend register_flops $pin
    }
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
            lappend macros [get_pins [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
        }
    }
}
puts "clock report: [llength $flops] flop and [llength $macros] macro clock pins of lclk, [llength $register_flops] flop clock pins of rclk"
if {![llength $flops] || [llength $macros] != 37 || ![llength $register_flops]} {
    error "expected every flop and 37 macro clock pins on lclk, and the flops of rclk"
}

# port registers
# A port's register is found through the port buffers, so these are the first flops behind each input and the
# last ones ahead of each output.
proc port_flops {ports direction} {
    if {$direction eq "in"} {
        set ends [get_fanout -from $ports -endpoints_only]
    } else {
        set ends [get_fanin -to $ports -startpoints_only]
    }
    set pins [dict create]
    foreach pin $ends {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $::flop_of_cell $cell]} {
            dict set pins $cell [dict get $::flop_of_cell $cell]
        }
    }
    dict values $pins
}

proc ports_named {pattern direction} {
    set ports [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}]
    lsearch -all -inline -glob [lmap port $ports { get_full_name $port }] $pattern
}

set groups [list \
    "phy_tx_flit registers" [port_flops [get_ports phy_tx_flit*] out] \
    "phy_rx_flit registers" [port_flops [get_ports phy_rx_flit*] in] \
    "core input registers" [port_flops [get_ports [ports_named core_* in]] in] \
    "core output registers" [port_flops [get_ports [ports_named core_* out]] out]]
foreach {group pins} $groups {
    if {![llength $pins]} {
        error "no flops found for the $group"
    }
}

# units
proc unit_of {pin} {
    set name [get_full_name $pin]
    regexp {^([A-Za-z0-9_]+)[.]} $name -> name
    return $name
}
set units [dict create]
foreach pin $flops {
    dict lappend units [unit_of $pin] $pin
}
foreach unit [lsort [dict keys $units]] {
    lappend groups "$unit lclk flops" [dict get $units $unit]
}

# report
proc spread {values} {
    list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set failed 0
set report_file $build/reports/clock_report.txt
if {[llength [array names ::env -regexp {^CLOCK_(MAX_|SRAM_LEAD_)}]]} {
    set report_file $build/reports/clock_report_bounds.txt
}
set report [open $report_file w]
puts $report "Clock insertion of $design at $stage, from the clock pins, parasitics $parasitics"
puts $report "Arrivals of the rising edge, midway between early and late with 5% OCV, in ps."
puts $report "Offsets are from the mean arrival over all lclk flops of the same corner."
set format "%-8s %-56s %6s %8s %8s %8s %8s"
foreach corner {slow typical fast} {
    set arrival_of [dict create]
    set times {}
    foreach pin $flops {
        set time [arrival $pin $corner]
        dict set arrival_of [get_full_name $pin] $time
        lappend times $time
    }
    lassign [spread $times] flop_min flop_mean flop_max
    set corner_name [dict get {slow SS typical TT fast FF} $corner]

    puts $report ""
    puts $report [format $format corner group pins min mean max offset]
    puts $report [format "$format" $corner_name "lclk flops" [llength $times] \
        [format %.1f $flop_min] [format %.1f $flop_mean] [format %.1f $flop_max] 0.0]
    foreach {group pins} $groups {
        lassign [spread [lmap pin $pins { dict get $arrival_of [get_full_name $pin] }]] low mean high
        puts $report [format $format $corner_name $group [llength $pins] [format %.1f $low] [format %.1f $mean] \
            [format %.1f $high] [format %+.1f [expr {$mean - $flop_mean}]]]
    }
    lassign [spread [lmap pin $register_flops { arrival $pin $corner rclk }]] low mean high
    puts $report [format $format $corner_name "rclk flops" [llength $register_flops] [format %.1f $low] \
        [format %.1f $mean] [format %.1f $high] ""]

    set sram_times {}
    foreach pin $macros {
        set time [arrival $pin $corner]
        lappend sram_times $time
        puts $report [format $format $corner_name [get_full_name $pin] 1 "" [format %.1f $time] "" \
            [format %+.1f [expr {$time - $flop_mean}]]]
    }
    lassign [spread $sram_times] sram_min sram_mean sram_max

    set all [concat $times $sram_times]
    set insertion [tcl::mathfunc::max {*}$all]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
    puts $report [format "%-8s sram clock pins from %+.1f to %+.1f ps off the flop mean" $corner_name \
        [expr {$sram_min - $flop_mean}] [expr {$sram_max - $flop_mean}]]
    puts $report [format "%-8s insertion %.1f ps, skew %.1f ps over lclk flops and sram clock pins" $corner_name $insertion $skew]
    if {$corner eq "slow"} {
        puts $report [format "%-8s bounds: insertion at most %.1f ps, skew at most %.1f ps, sram clock pins %.1f to %.1f ps early" \
            $corner_name $max_insertion $max_skew $sram_lead_min $sram_lead_max]
        if {$insertion > $max_insertion} {
            puts $report "FAIL insertion $insertion ps is over $max_insertion ps at the slow corner"
            set failed 1
        }
        if {$skew > $max_skew} {
            puts $report "FAIL skew $skew ps is over $max_skew ps at the slow corner"
            set failed 1
        }
        foreach pin $macros time $sram_times {
            set lead [expr {$flop_mean - $time}]
            if {$lead < $sram_lead_min || $lead > $sram_lead_max} {
                puts $report [format "FAIL sram clock pin %s is %.1f ps early, outside %.1f to %.1f ps at the slow corner" \
                    [get_full_name $pin] $lead $sram_lead_min $sram_lead_max]
                set failed 1
            }
        }
    }
}
close $report
puts [read [set channel [open $report_file]]][close $channel]
if {$failed} {
    error "clock targets missed"
}
