set signal_layers M2-M9
set scan_chains_link 14
set utilization_range {60 70}
[ord::get_db_block] setMaxRoutingLayer 9
