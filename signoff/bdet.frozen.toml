# Frozen group of the trunk ECO, written by flow/trunk_eco.tcl; make frozen-group copies it to signoff/
[frozen]
start = "build/flow/eco.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["clkbuf_leaf_45_clk_spine1_out", "gate_driver26", "gate_leaf37", "u_desc_out.g_entry[0].u_entry_gate.u_gate", "u_desc_out.g_entry[3].u_entry_gate.u_gate", "u_hop_input_u_hopbuf_u_sram_port0_clock_leaf1", "u_refine.g_carrier[5].u_floor_gate.u_gate", "u_ring_fifo.g_entry[3].u_entry_gate.u_gate", "u_seq.u_number_gate.u_gate", "FILL_107_3766", "FILL_110_3722", "FILL_110_3734", "FILL_110_3746", "FILL_122_3475", "FILL_122_3487", "FILL_216_301", "FILL_285_157", "FILL_285_169", "FILL_295_205", "FILL_363_1458", "FILL_363_1470", "FILL_363_1478", "FILL_55_4981", "FILL_55_4993", "FILL_59_5024", "TRUNK_FILL_*"]
reason = "release 1.1 changes only metal, but for 9 clock trunk cells moved where a pin had no room for a stack to met4 (listed first), the 16 filler cells that stood where they now stand, and the fillers (TRUNK_FILL_) put where they stood"
