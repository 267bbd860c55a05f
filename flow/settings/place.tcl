# Placement settings

# Layers
set signal_layers met1-met4

# Global placement
set place_density 0.60

# Cells padded by one site at each legalization
# Beside some neighbours conb_1 breaks the kit's npc.2 spacing rule.
set padded_cells {sky130_fd_sc_hd__conb_1}

# Scan chains
set scan_core_chains 8
set scan_ring_chain 8
set scan_column_width 40.0
# First stages of the two synchronizer wrappers, which must not end a chain
set sync_first_stage_patterns {*.first_stage*}

# Ring node region
set ring_region_height 300.0
set ring_region_gap 10.0
set ring_region_least_width 60.0

# SRAM port flip-flops
set port_flop_gap 4.0
set port_flop_rows 3
