source flow/stages/load.tcl
source flow/stages/corners.tcl
set ::clock_tree_built 1
open_modes 8_cts.odb [expr {!$constraints_on_wires}]

source flow/$design/route.tcl

file mkdir $build/reports
global_route -congestion_iterations 50 -congestion_report_file $build/reports/9_global_route_congestion.rpt

# repair on routed wires
estimate_parasitics -global_routing
if {$constraints_on_wires} {
    read_mode_constraints
    estimate_parasitics -global_routing
}
repair_design
repair_timing -setup -setup_margin 5.0
repair_timing -hold -hold_margin 8.0 -max_buffer_percent 15 {*}$hold_repair_options

# legalize what repair moved and route it again
# The final report holds the markers of the last route that stored any, so those of the first route are dropped,
# and a final route without overflow leaves none.
global_route -start_incremental
detailed_placement
check_placement
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
set final_report $build/reports/9_global_route_congestion_final.rpt
file delete $final_report
global_route -end_incremental -congestion_report_file $final_report
# The router writes no report when the route stored no marker.
if {![file exists $final_report]} {
    set channel [open $final_report w]
    puts $channel "no congestion markers: the final global route stored none"
    close $channel
}

estimate_parasitics -global_routing
set report $build/reports/9_global_route_timing.txt
write_timing_report $report
puts [read [set channel [open $report]]][close $channel]

write_guides $build/9_global_route.guide
save_stage 9_global_route
