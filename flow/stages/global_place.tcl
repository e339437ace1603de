source flow/stages/load.tcl
open_stage 4_scan_swap.odb

global_placement -timing_driven -skip_io -density $place_density

save_stage 5_global_place
