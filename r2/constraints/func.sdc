# link and register clocks
create_clock -name lclk -period 888.8 [get_ports lclk]
create_clock -name rclk -period 4000.0 [get_ports rclk]
set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# crossings between lclk and rclk
# The two clocks are asynchronous. Every crossing goes through a sync_2ff or carries data that is held until a
# synchronized request or acknowledge qualifies it, so the setup check is replaced by a bound of one link period
# on the wire and logic delay, and hold between the clocks has no meaning.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks rclk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks lclk]
set_false_path -hold -from [get_clocks lclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks lclk]

# test controls
# scan_en and scan_mode are held low by the tester in functional operation, so the scan inputs of the flops and
# the test enables of the clock gates are not timed in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
set_load 4.0 [get_ports phy_tx_flit*]
set_load 15.0 [get_ports {core_tx_ready core_tx_xon* core_rx_valid core_rx_data* core_rx_channel* core_rx_start core_rx_end core_rx_bytes*}]

source /opt/signoff/sdc.tcl
set link_edge [at_mean_arrival lclk]
set register_edge [at_mean_arrival rclk]

# phy interface, south edge
set_input_delay {*}$link_edge -max 310.0 [get_ports phy_rx_flit*]
set_input_delay {*}$link_edge -min 0.0 [get_ports phy_rx_flit*]
set_output_delay {*}$link_edge -max 310.0 [get_ports phy_tx_flit*]
set_output_delay {*}$link_edge -min 0.0 [get_ports phy_tx_flit*]

# core interface, north edge
set core_inputs [get_ports {core_tx_valid core_tx_data* core_tx_channel* core_tx_start core_tx_end core_tx_bytes* core_rx_ready*}]
set core_outputs [get_ports {core_tx_ready core_tx_xon* core_rx_valid core_rx_data* core_rx_channel* core_rx_start core_rx_end core_rx_bytes*}]
set_input_delay {*}$link_edge -max 445.0 $core_inputs
set_input_delay {*}$link_edge -min 0.0 $core_inputs
set_output_delay {*}$link_edge -max 445.0 $core_outputs
set_output_delay {*}$link_edge -min 0.0 $core_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_edge -max 2000.0 $register_inputs
set_input_delay {*}$register_edge -min 0.0 $register_inputs
set_output_delay {*}$register_edge -max 2000.0 $register_outputs
set_output_delay {*}$register_edge -min 0.0 $register_outputs

# scan ports at 40% of their chain's period
set link_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set link_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$link_edge -max 355.6 $link_scan_inputs
set_input_delay {*}$link_edge -min 0.0 $link_scan_inputs
set_output_delay {*}$link_edge -max 355.6 $link_scan_outputs
set_output_delay {*}$link_edge -min 0.0 $link_scan_outputs
set_input_delay {*}$register_edge -max 1600.0 [get_ports {scan_in[15]}]
set_input_delay {*}$register_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_edge -max 1600.0 [get_ports {scan_out[15]}]
set_output_delay {*}$register_edge -min 0.0 [get_ports {scan_out[15]}]

# resets
# lrst_n and rrst_n are asynchronous at the pins and reach only the first stage of their sync_2ff. Each is tied to
# its own clock with no delay and bounded at one link period, and has no hold check.
set_input_delay 0.0 -clock lclk [get_ports lrst_n]
set_input_delay 0.0 -clock rclk [get_ports rrst_n]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {lrst_n rrst_n}]
set_false_path -hold -from [get_ports {lrst_n rrst_n}]
