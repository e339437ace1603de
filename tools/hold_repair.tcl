# hold repair option of the place and route tool that OpenROAD lacks, for the layout stages of release 2.0
# Only the ends below the margin are padded. By default the repair also pads ends that meet the margin
# narrowly, which put 2,060 buffers behind the input ports of the first 2.0 layouts.
set hold_repair_options {-hold_missed_only}
