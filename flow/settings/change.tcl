# Link reset change settings

# Cells of the change
# The ring node's read and write actions take the link reset through a nor2b each: the action's register on
# B_N, and the active-high link reset on A.
set change_gate_cell sky130_fd_sc_hd__nor2b_1
set change_delay_cell sky130_fd_sc_hd__dlygate4sd3_1

# Delay cells ahead of each link reset synchronizer's first stage
# Each port reset now reaches the first stage of the other domain's synchronizer, which the constraints time with
# no external delay, so hold there needs the path to outlast that clock's insertion at every corner. A
# dlygate4sd3_1 gives about 0.36 ns at the fast corner, where clk reaches the core's first stage 1.29 ns after its
# port on the base layout; four cells there and two on the ring side leave 0.25 ns or more at every corner.
set change_delays {core 4 ring 2}

# Half side of the square round each new cell's aim from which fill is taken out, in um
set change_window 12.0

# Layers of the change's nets
# The trunks want twice the layer spacing from every signal wire, which the router keeps only for the trunks'
# own wires, so the change stays below met4.
set change_layers met1-met3
