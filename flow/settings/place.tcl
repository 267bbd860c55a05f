# Placement settings

# Layers
set signal_layers met1-met4

# Global placement
set place_density 0.60

# Scan chains
set scan_core_chains 8
set scan_ring_chain 8
set scan_column_width 40.0
# First stages of the two synchronizer wrappers, which must not end a chain
set sync_first_stage_patterns {*.first_stage*}
