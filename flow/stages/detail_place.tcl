source flow/stages/load.tcl
open_stage 6_scan_stitch.odb

# repair
# scan_en and scan_mode get their buffer trees here, from the pin, with no register on the way.
estimate_parasitics -placement
repair_design
repair_timing -setup

# legalize
detailed_placement
check_placement

# timing at the slow corner
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/7_detail_place_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 40 -format summary >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -format summary >> $report
puts [read [set channel [open $report]]][close $channel]

save_stage 7_detail_place
write_verilog $build/7_detail_place.v
