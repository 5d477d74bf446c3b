# a port that the block does not have, appended to a copy of the functional hand-off constraints
set_input_delay 0 -clock [get_clocks {core_clk}] [get_ports {phy_credit}]
