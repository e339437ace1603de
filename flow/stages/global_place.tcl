source flow/stages/load.tcl
open_stage 4_scan_swap.odb

if {$queue_write_band > 0} {
    source flow/stages/queue_regions.tcl
}

global_placement -timing_driven -skip_io -density $place_density

if {[llength $spare_island]} {
    source flow/stages/spare_cells.tcl
}

save_stage 5_global_place
