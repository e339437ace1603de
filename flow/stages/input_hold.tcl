source flow/$::env(BLOCK)/setup.tcl
source flow/stages/read_constraints.tcl
source flow/stages/corners.tcl
set_thread_count $::env(THREADS)

set stage $::env(HOLD_STAGE)
set corner $::env(HOLD_CORNER)
set sdc $::env(HOLD_SDC)
set report $::env(HOLD_REPORT)
set spef $build/$stage.spef

# one corner only
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $build/$stage.odb
read_spef $spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# worst hold path of each input bit
# The delay of the hold buffers on the path is taken off its slack, which gives the slack that the port had
# before hold repair, with the loads of the repaired netlist.
proc hold_cells {points} {
    set delay 0.0
    set count 0
    set previous {}
    foreach point $points {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^(hold[0-9]+)/Y$} $pin -> cell] && [llength $previous] && [lindex $previous 0] eq "$cell/A"} {
            set delay [expr {$delay + $arrival - [lindex $previous 1]}]
            incr count
        }
        set previous [list $pin $arrival]
    }
    return [list $count $delay]
}

set groups {phy_rx_flit core_tx_data core_tx_channel core_tx_bytes core_tx_start core_tx_end core_tx_valid core_rx_ready
    reg_req reg_write reg_addr reg_wdata scan_in}
set out [open $report w]
puts $out [format "%-16s %6s %9s %9s %9s %9s %9s %9s" group ports buffers "min ps" "max ps" "bare min" "bare max" "over ps"]
set timed 0
foreach group $groups {
    set ports {}
    foreach port [get_ports -quiet [list $group ${group}\[*\]]] {
        lappend ports [get_full_name $port]
    }
    set ports [lsort -unique $ports]
    if {![llength $ports]} {
        error "no port matches $group"
    }
    set slacks {}
    set bare {}
    set buffers 0
    set worst {}
    foreach port $ports {
        set ends [find_timing_paths -from [get_ports $port] -path_delay min]
        if {![llength $ends]} continue
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        lassign [hold_cells [get_property $end points]] count delay
        incr buffers $count
        lappend slacks $slack
        lappend bare [expr {$slack - $delay}]
        if {![llength $worst] || $slack - $delay < [lindex $worst 1]} {
            set worst [list $port [expr {$slack - $delay}] $slack $count $delay]
        }
        incr timed
    }
    if {![llength $slacks]} {
        puts $out [format "%-16s %6d %9s" $group [llength $ports] "untimed"]
        continue
    }
    set slacks [lsort -real $slacks]
    set bare [lsort -real $bare]
    # what the buffers add beyond the least that would give a slack of 0 on the worst bit
    set over [expr {[lindex $slacks 0] - ([lindex $bare 0] < 0.0 ? 0.0 : [lindex $bare 0])}]
    puts $out [format "%-16s %6d %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $slacks] $buffers \
        [lindex $slacks 0] [lindex $slacks end] [lindex $bare 0] [lindex $bare end] $over]
    lappend worst_paths $worst
}
puts $out ""
puts $out "worst bit of each group before repair (port, bare slack, slack, hold buffers, their delay in ps)"
foreach worst $worst_paths {
    puts $out [format "  %-20s %8.1f %8.1f %4d %8.1f" {*}$worst]
}
close $out
if {$timed == 0} {
    error "no input port has a hold path"
}
puts "input hold of $stage at $corner written to $report"

# the worst bit of the PHY and core inputs, with its clocks
report_checks -path_delay min -through [get_ports phy_rx_flit*] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_ports core_tx_data*] -format full_clock_expanded -digits 1
