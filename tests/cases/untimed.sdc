create_clock -name lclk -period 888.8 [get_ports lclk]
create_clock -name rclk -period 4000.0 [get_ports rclk]
set_input_delay -clock lclk 310.0 [get_ports phy_rx_flit*]
set_output_delay -clock lclk 310.0 [get_ports phy_tx_flit*]
