source flow/$::env(BLOCK)/setup.tcl
source flow/stages/read_constraints.tcl
source flow/stages/corners.tcl
set_thread_count $::env(THREADS)
set corner $::env(CONSTRAINTS_CORNER)

# one corner alone, as the sign-off times it
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $build/12_finish.odb
read_spef $build/12_finish.spef
set ::clock_tree_built 1
read_constraints $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# slack at every port and over the whole block
set output [open $::env(CONSTRAINTS_TABLE) w]
foreach side {max min} {
    puts $output "worst $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]"
    foreach port [get_ports *] {
        set slack [get_property $port slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e9} {
            puts $output "port [get_full_name $port] $side $slack"
        }
    }
}
close $output
puts "constraints: port slacks of $::env(CONSTRAINTS_SDC) at $corner written to $::env(CONSTRAINTS_TABLE)"
