# Placement settings

# Layers
set signal_layers met1-met4

# Global placement
set place_density 0.60

# Clock gate regions
# The registers of a gate that spread further than the span (x plus y, um) after the first global placement are
# placed again in a region round their median, with room at the density for them and the gate, clear of the
# macros' halo. At 150 um each word of the delay lines fits one leaf: spread over 200 to 300 um, the words took
# two or three leaves each, and their 120 leaf trunks beside the engine left the trunk drawing with 52 parts
# unjoined (layout L19b).
set gate_region_span 150.0
set gate_region_density 0.30
set gate_region_halo 10.0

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

# Spare cell groups
# One group for each 150 um tile with at least 50 logic cells, at their centroid, and more groups until every
# logic cell lies within 200 um of one. The reach is planned 20 um short, because repair, the clock tree and the
# port and SRAM pin buffers still add cells after the groups are placed: planned so from L14's placement, every
# cell of its routed layout came within 176 um of a group.
set spare_prefix spare_
# Spare groups in the layout, 1 or 0
set spare_groups 1
set spare_tile 150.0
set spare_tile_least 50
set spare_reach 200.0
set spare_reach_margin 20.0
set spare_row_width 24.0
set spare_mix {
    dff sky130_fd_sc_hd__sdfrtp_1 2
    nand sky130_fd_sc_hd__nand2_2 2
    nor sky130_fd_sc_hd__nor2_4 2
    inv sky130_fd_sc_hd__inv_2 2
    mux sky130_fd_sc_hd__mux2_2 1
    xor sky130_fd_sc_hd__xor2_4 1
    xnor sky130_fd_sc_hd__xnor2_4 1
    aoi sky130_fd_sc_hd__a21oi_4 1
    oai sky130_fd_sc_hd__o21ai_4 1
    buf sky130_fd_sc_hd__buf_4 1
    tie sky130_fd_sc_hd__conb_1 1
}
