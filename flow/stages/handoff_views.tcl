source flow/stages/load.tcl
set handoff $::env(HANDOFF)
read_db $build/12_finish.odb

# abstract
# Every layer that the block uses is blocked over the whole outline, so the chip router reaches the block only
# at its pins, and the chip grid joins it on the M8 and M9 supply pins.
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# netlists
# The supply netlist keeps taps and decaps, which an LVS or a power-aware simulation needs, and leaves out the
# fillers.
write_verilog $handoff/$design.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $handoff/${design}_power.v
