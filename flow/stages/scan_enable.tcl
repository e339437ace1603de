source flow/$::env(BLOCK)/setup.tcl
source flow/stages/read_constraints.tcl
source flow/stages/corners.tcl
set_thread_count $::env(THREADS)

set stage $::env(SCAN_STAGE)
set corner $::env(SCAN_CORNER)
set sdc $::env(SCAN_SDC)
set spef [expr {[info exists ::env(SCAN_SPEF)] ? $::env(SCAN_SPEF) : "$build/$stage.spef"}]
set margin [expr {[info exists ::env(SCAN_EN_MARGIN)] ? $::env(SCAN_EN_MARGIN) : 0.0}]
if {$corner ni {SS TT FF}} {
    error "SCAN_CORNER is $corner, not one of SS, TT and FF"
}

# one corner only
# A session with two corners passes by some arcs of the fast library, so each corner is timed on its own.
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $build/$stage.odb
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
# The port budgets asked for arrivals while the file was read, so the wires are read again for the loads set there.
read_spef $spef

# test-enable pins
set block [ord::get_db_block]
set enables {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL"} {
        lappend enables [$inst getName] [get_pins [$inst getName]/SE]
    }
}
if {![llength $enables]} {
    error "no SE pins in $stage"
}

# buffer tree from the port
# Each cell between the port and a test enable must be a buffer or an inverter, so the depth counts them.
set depth_of [dict create]
set front [list [list [$block findNet scan_en] 0]]
set tree_cells 0
set tree_masters [dict create]
set strays {}
while {[llength $front]} {
    set next {}
    foreach item $front {
        lassign $item net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [$iterm getMTerm]
            if {[$pin getName] eq "SE"} {
                dict set depth_of [$inst getName] $depth
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master]} {
                lappend strays "[$inst getName]/[$pin getName] ($master)"
                continue
            }
            incr tree_cells
            dict incr tree_masters $master
            set out [[$inst findITerm Y] getNet]
            lappend next [list $out [expr {$depth + 1}]]
        }
    }
    set front $next
}

# checks at each pin's clock
# Each pin must have a setup and a hold check from scan_en at its own clock, and not only the bound between the
# clocks.
proc worse {current value pin} {
    if {$current eq "" || $value < [lindex $current 0]} {
        return [list $value $pin]
    }
    return $current
}

set clock_of [dict create]
set pin_of [dict create]
set unreached {}
set depth 0
foreach {inst pin} $enables {
    set name [get_full_name $pin]
    if {![dict exists $depth_of $inst]} {
        lappend unreached $name
        continue
    }
    set depth [expr {max($depth, [dict get $depth_of $inst])}]
    set clocks [lmap clock [get_property [get_pins $inst/CLK] clocks] { get_name $clock }]
    dict set clock_of $name [lindex $clocks 0]
    dict set pin_of $name $pin
}

set port [get_ports scan_en]
set slack_of [dict create]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set pins {}
    dict for {name own} $clock_of {
        if {$own eq $clock} {
            lappend pins [dict get $pin_of $name]
        }
    }
    if {![llength $pins]} continue
    foreach side {max min} {
        foreach end [find_timing_paths -from $port -to $pins -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1] {
            if {[$end is_path_delay] || [get_name [$end target_clk]] ne $clock} continue
            set name [get_full_name [$end pin]]
            dict set slack_of $name $side [$end slack]
        }
    }
}

set untimed {}
set worst_setup ""
set worst_hold ""
set earliest ""
set latest ""
set by_clock [dict create]
set port [get_ports scan_en]
set port_early [get_property $port arrival_min]
set port_late [get_property $port arrival_max]
dict for {name clock} $clock_of {
    if {![dict exists $slack_of $name max] || ![dict exists $slack_of $name min]} {
        lappend untimed "$name ($clock)"
        continue
    }
    set pin [dict get $pin_of $name]
    set setup_slack [expr {min([sta::time_sta_ui [dict get $slack_of $name max]], [get_property $pin slack_max])}]
    set hold_slack [expr {min([sta::time_sta_ui [dict get $slack_of $name min]], [get_property $pin slack_min])}]
    set worst_setup [worse $worst_setup $setup_slack $name]
    set worst_hold [worse $worst_hold $hold_slack $name]
    if {![dict exists $by_clock $clock]} {
        dict set by_clock $clock {pins 0 setup {} hold {}}
    }
    dict with by_clock $clock {
        incr pins
        set setup [worse $setup $setup_slack $name]
        set hold [worse $hold $hold_slack $name]
    }
    set early [expr {[get_property $pin arrival_min] - $port_early}]
    set late [expr {[get_property $pin arrival_max] - $port_late}]
    set earliest [worse $earliest $early $name]
    set latest [worse $latest [expr {-$late}] $name]
}

# report
set corner_name [string tolower $corner]
set report_file $build/reports/scan_enable_$corner_name.txt
if {[info exists ::env(SCAN_REPORT)]} {
    set report_file $::env(SCAN_REPORT)
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "scan_en in shift at $corner, $stage with [file tail $spef], constraints $sdc"
set pin_count [expr {[llength $enables] / 2}]
puts $report [format "test-enable pins %d, timed %d, untimed %d, not on the tree %d" $pin_count \
    [expr {$pin_count - [llength $untimed] - [llength $unreached]}] [llength $untimed] [llength $unreached]]
puts $report [format "tree %d cells, depth %d from the port" $tree_cells $depth]
puts $report "tree cells by master: [lsort -stride 2 -index 0 $tree_masters]"
set failed 0
if {[llength $worst_setup]} {
    puts $report [format "insertion earliest %.1f ps at %s" {*}$earliest]
    puts $report [format "insertion latest %.1f ps at %s" [expr {-[lindex $latest 0]}] [lindex $latest 1]]
    dict for {clock figures} $by_clock {
        dict with figures {
            puts $report [format "%s pins %d, worst setup slack %.1f ps at %s" $clock $pins {*}$setup]
            puts $report [format "%s pins %d, worst hold slack %.1f ps at %s" $clock $pins {*}$hold]
        }
    }
    puts $report [format "worst setup slack %.1f ps at %s" {*}$worst_setup]
    puts $report [format "worst hold slack %.1f ps at %s" {*}$worst_hold]
    foreach {kind worst} [list setup $worst_setup hold $worst_hold] {
        if {[lindex $worst 0] < $margin} {
            puts $report [format "FAIL %s slack %.1f ps at %s is under %.1f ps" $kind {*}$worst $margin]
            set failed 1
        }
    }
} else {
    puts $report "FAIL no timed test-enable pin"
    set failed 1
}
foreach {kind names} [list "untimed at its own clock" $untimed "not driven through the scan_en tree" $unreached \
        "scan_en tree reaches logic at" $strays] {
    if {[llength $names]} {
        puts $report "FAIL [llength $names] $kind, first [join [lrange $names 0 9] {, }]"
        set failed 1
    }
}
close $report
puts [read [set channel [open $report_file]]][close $channel]

# worst paths in the log
dict for {clock figures} $by_clock {
    report_checks -path_delay max -to [dict get $pin_of [lindex [dict get $figures setup] 1]] -digits 1
    report_checks -path_delay min -to [dict get $pin_of [lindex [dict get $figures hold] 1]] -digits 1
}
if {$failed} {
    error "scan_en timing missed"
}
