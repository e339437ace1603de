source flow/stages/load.tcl
open_stage 4_scan_swap.odb

if {$queue_write_band > 0} {
    source flow/stages/queue_regions.tcl
}

# packer padding
if {$packer_padding > 0} {
    set packer_cells [get_cells u_tx_packer.*]
    set_placement_padding -instances $packer_cells -left $packer_padding -right $packer_padding
    puts "packer padding: [llength $packer_cells] cells, $packer_padding sites a side"
}

global_placement -timing_driven -skip_io -density $place_density

if {[llength $spare_island]} {
    source flow/stages/spare_cells.tcl
}

save_stage 5_global_place
