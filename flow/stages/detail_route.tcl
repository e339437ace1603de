source flow/stages/load.tcl
source flow/stages/corners.tcl
set ::clock_tree_built 1
open_corners 9_global_route.odb
set_propagated_clock [all_clocks]
read_guides $build/9_global_route.guide

# The router runs on 8 threads whatever the other stages use.
set_thread_count 8
file mkdir $build/reports
detailed_route -output_drc $build/reports/10_detail_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1

save_stage 10_detail_route
