# last setup and hold misses on extracted wires
# Setup is repaired only where it is missed, since each resized cell costs a rerouted net. Hold is repaired at
# both corners with a margin for the difference between this session's extraction and sign-off's.
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 2.0 -skip_pin_swap
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 {*}$hold_repair_options
