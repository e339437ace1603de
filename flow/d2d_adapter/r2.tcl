# constraints
set func_sdc r2/constraints/func.sdc
set shift_sdc r2/constraints/shift.sdc

# corners
# The kit's FF library of the RVT simple cells is a later release than its SS and TT files, and its XOR2, XNOR2
# and HAxp5 cells have a timing group to the output that the SS cells lack. Linked to the SS cells, a session
# with both corners passes that group by and is optimistic for hold at FF. Linked to the FF cells it keeps
# every FF group, and the slow corner times the extra group from the FF tables, which only lowers its hold.
set fast_linked_libraries {asap7sc7p5t_SIMPLE_RVT_FF_*}

# spare cells
# Islands on a grid of eight columns over the core, in four rows of core y: the PHY band, the replay band
# beside the macros, the queue channels and the core band. An island on a macro moves along x beside it. Each
# holds the cells that the ECOs of releases 1.1 to 1.3 needed, in about their shares, on two rows.
set spare_columns 8
set spare_rows {11.0 33.0 65.0 99.0}
set spare_island {NOR2x1 2 XNOR2x1 2 AO22x1 2 AND2x2 2 AND4x1 1 OR2x2 1 NAND2x1 1 OA21x2 1 INVx1 1 BUFx2 1 SDFHx1 1}
set spare_island_rows 2
set spare_tie TIELOx1
# An ECO takes the nearest free spare of a kind. The islands' pitch puts one of every kind within this many
# micrometres, Manhattan, of every point of every row.
set spare_reach 35.0
