source constraints/func.sdc
set_load 4.0 [get_ports phy_tx_flt*]
