set design d2d_adapter
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)

# libraries
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_128x64 fakeregfile_128x64}
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    lappend slow_libs \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
    lappend slow_libs $platform/lib/NLDM/$macro.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL SDFL* DFFHQx4* DFFLQ* DFFASRHQN* DFFHQNx3* DHL* DLL* ICG*}
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# corners
# Libraries named here are read ahead of the slow corner's in the sessions that time both corners, so that the
# design links to their cells.
set fast_linked_libraries {}

# The tree, routing and ECO stages read the constraints before the wires are estimated or extracted, so the
# port budgets count from a register chosen on bare wires. With this set each stage reads them on the wires it
# times, and the ECO stage on extracted ones, so the reference lands at the corner's mean.
set constraints_on_wires 0

# floorplan
# The outline is 2:1 with the long edges south and north. At RTL freeze the synthesized 12,776 um2 (macros
# 6,300) grows by scan, taps and placement repair to 14,353 um2, which fills this core of 26,912 um2 to 53.3%.
set core_width 232.0
set core_height 116.0
set core_margin_x 4.32
set core_margin_y 2.16
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.0
set utilization_range {48 58}
set signal_layers M2-M7
# The clock range binds only clock nets that drive no register, gate or macro clock pin. It holds the trunk, the
# H-tree and every net that feeds only clock buffers, and the nets into flops, gates and macros take the signal
# layers.
set clock_layers M6-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# replay macros, one per four phy lanes
set replay_pattern {g_bank\[(\d)\]\.u_sram\.u_macro$}
set replay_band_bottom 22.0

# receive queue macros, four lanes of four banks
set queue_pattern {lane\[(\d)\]\.bank\[(\d)\]\.store\.macro$}
set queue_band_bottom 47.0
set queue_back_gap 1.0
# banks that face one channel in each lane, or mux to take them from the bank mux of the netlist
set queue_pairs {{0 1} {2 3}}
set queue_orientations {MY R0}
set queue_y_offset 0.0
# queue regions, none if the write band is 0: the height of a region under each lane's queue macros for its write
# registers; a buffer of this cell for each channel on each write wire; the height of a region beside the read pins
# in each channel for the bank mux gates of the channel's banks, none if 0; one tie cell for each macro's write mask
set queue_write_band 0.0
set queue_write_split 0
set queue_split_buffer BUFx2_ASAP7_75t_R
set queue_read_height 0.0
set queue_mask_tie 0

# placement
set place_density 0.62
# free sites on each side of a packer cell in global placement
set packer_padding 0
set spare_island {}

# sram clock hookup
# A macro's gate hangs on a buffered clock net whose nearest pin lies within this reach, in um.
set sram_reach 40.0

# least lead of a macro's clock pins before the mean flop arrival at the slow corner on extracted wires, below
# which the ECO stage speeds up its hookup toward the aim, none if 0
set sram_lead_least 0.0
set sram_lead_aim 25.0

# last hold repair on extracted wires
set eco_hold_margin 5.0
# an output port whose driving cell lies farther than this from the pin gets a buffer at the pin, none if 0
set port_driver_reach 0.0
set port_buffer_cell BUFx2_ASAP7_75t_R

# scan
set scan_chains_link 15
set scan_chains_register 1

# release settings
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
