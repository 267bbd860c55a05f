# Routing settings

# Global-route capacity cut on each layer
# Signals use met1 to met4; met5 carries the grid and the clock trunks alone.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.2 met4 0.15 met5 0.0}

# Trunk lengths, where the layout tool can bound a net's length
# Each trunk net may run at most trunk_length_factor times the half perimeter of its pins plus trunk_length_slack
# um, and such nets are routed first. On L19d the global routes took the clk pin's run 480 um (36 %) and the
# root's run 239 um out of their way round crowded met5, where release 1.4 ran both straight. With the bound
# they run within 47 and 7 um of their half perimeters, and the routed insertion at ss fell from 4.928 to
# 4.362 ns (run r19).
set trunk_length_factor 1.2
set trunk_length_slack 30.0

# SRAM leaf nets, where the layout tool can hold nets to layers
set sram_leaf_layers met3-met4

# Antennas
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Decap in the rows before detailed routing, and fill cells in gaps under three sites
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set narrow_fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Detailed routing
set bottom_layer met1
set top_layer met5
set route_time_limit 5400

# Global routes must meet setup and hold within this before detailed routing starts
set route_slack_floor -0.10

# ECO rounds for signal nets that the router lifted onto met5
set eco_rounds 3

# Hold margin of the routed repair
# Sign-off read +0.016 ns of hold at the fast corner on layout L8, where the repair had aimed at 0.05 ns.
set routed_hold_margin 0.08
