# Floor hold change settings

# Folder of the changed layout
set change_dir build/eco/flow

# Reach of a spare cell to every pin that it joins, Manhattan
set change_reach 200.0

# Spare cells by function
# A nor2 whose B input stays on its group's tie low also serves as an inverter, since a group has two inverters
# and the change needs more where the floor-load registers stand.
set change_masters {
    inv sky130_fd_sc_hd__inv_2
    inv sky130_fd_sc_hd__nor2_4
    nand2 sky130_fd_sc_hd__nand2_2
    mux2 sky130_fd_sc_hd__mux2_2
    xor2 sky130_fd_sc_hd__xor2_4
    a21oi sky130_fd_sc_hd__a21oi_4
    o21ai sky130_fd_sc_hd__o21ai_4
    buf sky130_fd_sc_hd__buf_4
}

# Layers of the change's nets
# The trunks on met4 want twice the layer spacing from every signal wire, which the router keeps only for the
# trunks' own wires, so the change stays below them.
set change_layers met1-met3
