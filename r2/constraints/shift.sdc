# shift clocks
create_clock -name lclk -period 5000.0 [get_ports lclk]
create_clock -name rclk -period 5000.0 [get_ports rclk]
set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# crossings between lclk and rclk
# The tester drives lclk and rclk from separate pins and no chain passes from one to the other, so the functional
# crossings keep the bound of one link period and no hold check, as in the functional mode. The bound starts at
# the registers, so that scan_en, a tester input on lclk, keeps its setup and hold checks at the rclk pins too.
set lclk_registers [all_registers -clock lclk]
set rclk_registers [all_registers -clock rclk]
set_max_delay 888.8 -ignore_clock_latency -from $lclk_registers -to [get_clocks rclk]
set_max_delay 888.8 -ignore_clock_latency -from $rclk_registers -to [get_clocks lclk]
set_false_path -hold -from $lclk_registers -to [get_clocks rclk]
set_false_path -hold -from $rclk_registers -to [get_clocks lclk]

# test controls
# The tester holds scan_mode high for the whole test. scan_en switches between shift and capture in the cycles
# between the shift clock edges, so it is timed as a link-domain input below, at every SE pin and clock-gate
# test enable. The tester pulses lclk and rclk in the same shift cycle, so the rclk pins of chain 15 and the
# register-port clock gates are checked against the lclk edge as well.
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a single timing view for every corner, so they take 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8.0 [all_outputs]

source /opt/signoff/sdc.tcl
set link_edge [at_mean_arrival lclk]
set register_edge [at_mean_arrival rclk]

# link-domain ports
set link_inputs [get_ports {phy_rx_flit* core_tx_valid core_tx_data* core_tx_channel* core_tx_start core_tx_end core_tx_bytes* core_rx_ready* scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set link_outputs [get_ports {phy_tx_flit* core_tx_ready core_tx_xon* core_rx_valid core_rx_data* core_rx_channel* core_rx_start core_rx_end core_rx_bytes* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$link_edge -max 2000.0 $link_inputs
set_input_delay {*}$link_edge -min 0.0 $link_inputs
set_output_delay {*}$link_edge -max 2000.0 $link_outputs
set_output_delay {*}$link_edge -min 0.0 $link_outputs

# register-domain ports
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[15]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_input_delay {*}$register_edge -max 2000.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 2000.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# resets
# lrst_n and rrst_n are asynchronous at the pins and reach only the first stage of their sync_2ff. Each is tied to
# its own clock with no delay and bounded at one link period, and has no hold check.
set_input_delay 0.0 -clock lclk [get_ports lrst_n]
set_input_delay 0.0 -clock rclk [get_ports rrst_n]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {lrst_n rrst_n}]
set_false_path -hold -from [get_ports {lrst_n rrst_n}]
