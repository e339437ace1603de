# constraints
set func_sdc r2/constraints/func.sdc
set shift_sdc r2/constraints/shift.sdc

# corners
# The kit's FF library of the RVT simple cells is a later release than its SS and TT files, and its XOR2, XNOR2
# and HAxp5 cells have a timing group to the output that the SS cells lack. Linked to the SS cells, a session
# with both corners passes that group by and is optimistic for hold at FF. Linked to the FF cells it keeps
# every FF group, and the slow corner times the extra group from the FF tables, which only lowers its hold.
set fast_linked_libraries {asap7sc7p5t_SIMPLE_RVT_FF_*}

# queue macros
# Synthesis builds each lane's bank mux from gates that take the read data of two banks. With those banks paired
# across one channel, the gates take both inputs from their own channel, and only their outputs cross the macros
# to the lane's other channel, on M6 where the global routing of 1.0 overflowed. Synthesis chooses the two banks
# lane by lane (in the 2.0 netlist 0 with 2 in lanes 0 and 1, 0 with 3 in lane 2, 0 with 1 in lane 3), so the
# pairs are taken from the netlist.
set queue_pairs mux

# The write data of lane 2 reaches the channel of its first pair from the PHY band around the east end of replay
# macro 2, which stands under that channel, and turned west in the rows above the macro. The queue row stands
# 2.16 um higher than in 1.0, which widens the gap between the macro rows from 4.3 to 6.5 um.
set queue_band_bottom 49.0

# The read data pins lie at the foot of a queue macro's pin column and the write data above them. The macros
# stand upside down, so that read data leaves at the top toward the bank mux and the core port and write data
# comes in from the PHY side. Flipped, the pins fall half an M4 pitch off the tracks unless the row rises 0.024 um.
set queue_orientations {R180 MX}
set queue_y_offset 0.024

# queue write registers
# Placed by wire length alone, the write registers of every lane sat by the crossbar in the middle of the die, and
# the write wires of lanes 0 and 3 crossed the macros of lanes 1 and 2 on M6. A region of this height under each
# lane's macros holds its write registers.
set queue_write_band 4.32

# Each write wire still reached both channels of its lane, and its route crossed the two macros between them at the
# height of the write pins. A buffer for each channel, at the channel's foot, takes the split under the macros.
set queue_write_split 1

# The bank mux gates of a pair that stood in the lane's other channel brought two read wires over the macros in
# place of one output. The gates stand in their pair's channel, within this height of the macro tops, where the
# read pins are.
set queue_read_height 9.72

# The repair after placement gave each of the 1,024 write-mask pins a tie cell of its own, 128 at the foot of each
# channel beside the write buffers. One tie cell a macro serves them.
set queue_mask_tie 1

# placement density
# With the queue pairs and write registers set, the overflow left by global routing lay in single gcells where
# global placement had packed cells to its target density of 0.62, in the core band and at the pin columns of the
# queue macros. At 0.55 the first global route ends 4 tracks over the adjusted capacity where it ended 10 over.
set place_density 0.55

# packer padding
# One free site on each side of every packer cell spreads the packer in global placement. Packed into the core band
# above the lane 0 macros, its slot muxes and select trees crossed the bank mux outputs at the macro tops and took
# global routing over capacity there.
set packer_padding 1

# sram clock hookup
# Upside down, a queue macro has its clock pins at its south end, and the westmost macros of lanes 0 and 1
# then had no buffered net within 40 um that could bring them 15 to 35 ps ahead of the flops.
set sram_reach 60.0

# The specification's window is 15 to 35 ps. A hookup is sped up below 20 ps, which leaves 5 ps for the rerouted
# nets and the final extraction.
set sram_lead_least 20.0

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
set spare_reach 36.0

# port budgets
set constraints_on_wires 1

# last hold repair
# The repair pads only the ends below its margin, and legalizing and routing its changes moved a PHY input
# that it had left at 5 ps to 0 ps, so the margin is wider than that of 1.0.
set eco_hold_margin 10.0

# output drivers
# In the layout of commit 9ff30c4 the inverters that drive the 32 PHY outputs of lanes 16 and 17 stood 86 to
# 94 um from their pins, and the hand-off's timing model of two of those ports came out 1.02 to 1.04 ps faster
# than the flat block. The ECO stage puts a buffer at the pin of every output whose driver lies farther away.
set port_driver_reach 20.0
