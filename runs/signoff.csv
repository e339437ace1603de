name,figure,value
d2d_adapter,bench_link_gbps,288.03
d2d_adapter,bench_payload_gbps,272.43
d2d_adapter,bench_replay_cycles,8
d2d_adapter,cell_area_um2,9148.53
d2d_adapter,core_area_um2,26870.7
d2d_adapter,die_area_um2,28953.8
d2d_adapter,excepted_endpoints,1012
d2d_adapter,exceptions,16
d2d_adapter,hold_slack_ns,0.009297
d2d_adapter,max_delays_ns,0.8888
d2d_adapter,period_ns,0.8888
d2d_adapter,power_mw,213.197
d2d_adapter,setup_slack_ns,0.072751
d2d_adapter,synth_cells,39603
d2d_adapter,timed_endpoints,57070
d2d_adapter,wire_length_um,410463
d2d_adapter-eco,bench_link_gbps,288.03
d2d_adapter-eco,bench_payload_gbps,272.43
d2d_adapter-eco,bench_replay_cycles,8
d2d_adapter-eco,cell_area_um2,9148.61
d2d_adapter-eco,core_area_um2,26870.7
d2d_adapter-eco,die_area_um2,28953.8
d2d_adapter-eco,excepted_endpoints,1010
d2d_adapter-eco,exceptions,15
d2d_adapter-eco,hold_slack_ns,0.009297
d2d_adapter-eco,max_delays_ns,0.8888
d2d_adapter-eco,period_ns,0.8888
d2d_adapter-eco,power_mw,213.197
d2d_adapter-eco,setup_slack_ns,0.072832
d2d_adapter-eco,synth_cells,39584
d2d_adapter-eco,timed_endpoints,70956
d2d_adapter-eco,wire_length_um,410476
d2d_adapter-link,bench_link_gbps,288.03
d2d_adapter-link,bench_payload_gbps,272.43
d2d_adapter-link,bench_replay_cycles,8
d2d_adapter-link,cell_area_um2,9155.12
d2d_adapter-link,core_area_um2,26870.7
d2d_adapter-link,die_area_um2,28953.8
d2d_adapter-link,excepted_endpoints,1010
d2d_adapter-link,exceptions,15
d2d_adapter-link,hold_slack_ns,0.009303
d2d_adapter-link,max_delays_ns,0.8888
d2d_adapter-link,period_ns,0.8888
d2d_adapter-link,power_mw,213.129
d2d_adapter-link,setup_slack_ns,0.070843
d2d_adapter-link,synth_cells,39714
d2d_adapter-link,timed_endpoints,70971
d2d_adapter-link,wire_length_um,412055
d2d_adapter-r2,bench_link_gbps,288.03
d2d_adapter-r2,bench_link_start_cycles,221
d2d_adapter-r2,bench_link_start_reset_guard_cycles,477
d2d_adapter-r2,bench_payload_gbps,272.43
d2d_adapter-r2,bench_replay_cycles,8
d2d_adapter-r2,cell_area_um2,9435
d2d_adapter-r2,core_area_um2,26870.7
d2d_adapter-r2,die_area_um2,28953.8
d2d_adapter-r2,excepted_endpoints,1054
d2d_adapter-r2,exceptions,15
d2d_adapter-r2,hold_slack_ns,0.006959
d2d_adapter-r2,max_delays_ns,0.8888
d2d_adapter-r2,period_ns,0.8888
d2d_adapter-r2,power_mw,216.583
d2d_adapter-r2,setup_slack_ns,0.082459
d2d_adapter-r2,synth_cells,39750
d2d_adapter-r2,timed_endpoints,72279
d2d_adapter-r2,wire_length_um,459645
d2d_adapter-session,bench_link_gbps,288.03
d2d_adapter-session,bench_payload_gbps,272.43
d2d_adapter-session,bench_replay_cycles,8
d2d_adapter-session,cell_area_um2,9149.07
d2d_adapter-session,core_area_um2,26870.7
d2d_adapter-session,die_area_um2,28953.8
d2d_adapter-session,excepted_endpoints,1010
d2d_adapter-session,exceptions,15
d2d_adapter-session,hold_slack_ns,0.009297
d2d_adapter-session,max_delays_ns,0.8888
d2d_adapter-session,period_ns,0.8888
d2d_adapter-session,power_mw,213.199
d2d_adapter-session,setup_slack_ns,0.072936
d2d_adapter-session,synth_cells,39673
d2d_adapter-session,timed_endpoints,70961
d2d_adapter-session,wire_length_um,410500
