# rst_n crosses the die to both stream handshakes inside one period, so it keeps to the top signal layers
set_net_routing -layers M6-M7 [get_nets rst_n]
