source flow/stages/load.tcl
source flow/stages/corners.tcl
set ::clock_tree_built 1
open_corners 11_eco.odb
set_propagated_clock [all_clocks]

# fill
# Every gap in the rows gets a filler of its neighbours' threshold flavour, decaps first, so that the wells,
# implants and rails run through.
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

save_stage 12_finish
write_verilog $build/12_finish.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP* TAPCELL*} $build/12_finish_power.v

# parasitics for the hand-off
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_finish.spef
