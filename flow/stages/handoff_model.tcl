source flow/stages/load.tcl
source flow/stages/corners.tcl
set handoff $::env(HANDOFF)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# one corner alone
# A session with several corners gives the fast model the slow clock-to-output, which hides hold misses at
# the chip.
foreach lib [corner_libraries $corner] {
    read_liberty $lib
}
read_db $build/12_finish.odb
read_spef $build/12_finish.spef

# constraints without drivers
# The model is written from the standalone constraints of its mode and corner without their set_driving_cell
# lines, so that no driver delay enters its arcs. The chip counts its own drivers.
file mkdir $handoff/work
set text [read [set channel [open $handoff/${design}_${mode}_$corner.sdc]]][close $channel]
set model_sdc $handoff/work/model_${mode}_$corner.sdc
set output [open $model_sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* $line]} {
        puts $output $line
    }
}
close $output
read_constraints $model_sdc
set_propagated_clock [all_clocks]

# input wires at their slow-edge delay
# The model writer takes the wire from each input port at its step-response delay, ln 2 of the Elmore delay,
# at every slew of its tables, while the timer lets the late delay grow with the slew at the port up to the
# Elmore delay. The late derate of these wires is raised by 1/ln 2, so that a model arc is never faster than
# the block on a long input wire, whatever slew the chip gives it. Fast edges on long wires pay for this with
# a few picoseconds of pessimism.
if {![regexp -line {^set_timing_derate -late ([0-9.]+) -net_delay$} $text -> wire_derate]} {
    error "$mode at $corner: the constraints have no late wire derate"
}
set_timing_derate -late -net_delay [expr {$wire_derate / log(2)}] [get_nets -of_objects [all_inputs]]

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $handoff/${design}_${mode}_$corner.lib
