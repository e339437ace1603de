# repair options of the place and route tool that OpenROAD lacks, for the ECO stage of release 1.2
# no logic rebuilt and no cell moved or placed again, so that every start cell keeps its place
set setup_repair_options {-skip_remap -skip_cell_moves -skip_placing_again}

# Only the ends below the margin are padded. By default the repair also pads ends that meet the margin
# narrowly, which took 471 buffers for a single end below it.
set hold_repair_options {-hold_missed_only -skip_cell_moves -skip_placing_again}
