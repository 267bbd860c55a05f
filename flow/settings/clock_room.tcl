# Clock room stage settings

# The constraints hold every clock path pin to 0.40 ns at every corner. The stage reads the clock report's list
# of the pins over it at the slow corner, where edges are longest, and mends each net that they lie on.
set room_corner ss_100C_1v60

# Room leaves that stay on their net
# A room leaf within this many um of the box round the net's other loads stays; the others move to a driver of
# their own. On L21 the net clknet_7_42__f_clk_spine1_out drove 3 tree leaves within 84 x 406 um and 9 room
# leaves, 5 of them up to 330 um west of that box, and its 0.31 pF of wire gave 0.617 ns at the slow corner.
set room_keep_um 40.0

# Half side of the square round the new driver's aim from which fill is taken out, in um
set room_window 12.0

# Layers of the signal nets that the new trunk wire displaces
# They route again below met4, so that they keep clear of the trunks' double spacing, as the link reset
# change's nets do.
set room_signal_layers met1-met3

# Search for a cell's place where every trunk pin takes a via stack: at most this many um along a row and rows
# up or down, and this many places tried
# The first aim on L21 stood under a met5 strap, where no pin takes a via4, and three rows either way did not
# reach past it and the trunks beside it.
set room_move_um 40.0
set room_move_rows 8
set room_move_trials 800

# Aim of a new driver: nearest (the point of the moved leaves' box nearest the parent net's driver) or centre
# (the centre of that box)
set room_aim nearest
