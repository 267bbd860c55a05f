# Clock tree settings

# Corners of the grade
# Each scene reads the functional constraints with the grade of its corner. The slow corner carries the aged
# derates, which also time hold there.
set scene_corners {
    slow ss_100C_1v60 sky130_fd_sc_hd__ss_100C_1v60
    typical tt_025C_1v80 sky130_fd_sc_hd__tt_025C_1v80
    fast ff_n40C_1v95 sky130_fd_sc_hd__ff_n40C_1v95
}

# Trunks
# Nets above the last buffer level route on met4 and met5 only, at twice the width and spacing of each layer.
set trunk_layers met4-met5
set trunk_rule clock_trunk
set trunk_width_factor 2
set trunk_spacing_factor 2
set port_buffer_cell sky130_fd_sc_hd__clkbuf_16
set data_port_buffer_cell sky130_fd_sc_hd__buf_4
set root_buffer_cell sky130_fd_sc_hd__clkbuf_16
set tree_buffer_cell sky130_fd_sc_hd__clkbuf_16
set trunk_cell sky130_fd_sc_hd__clkinv_16
# The builder takes the 16-sized cells only: clkinv_8 and clkbuf_8 stood on the latest paths of L8 and L9, one
# clkinv_8 driving 0.24 pF of routed wire with 0.41 ns edges.
set tree_cells {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16}
set gate_leaf_cell sky130_fd_sc_hd__clkinv_16
set gate_cell sky130_fd_sc_hd__sdlclkp_4

# Clock wires at the tree stage
# Trunks run at double width on met4 and met5, about 0.19 fF per um with their pins, as extracted in the
# routed layout of run r11.
set clock_wire_resistance 1.0e-4
set clock_wire_capacitance 2.0e-4

# Tree targets at the slow corner
# Sign-off holds clock pins to 0.15 ns at the typical corner, and slow-corner edges are about 1.5 times as long.
set tree_max_slew 0.25
set tree_max_sink_slew 0.20
set tree_max_clock_slew 0.30
set tree_max_skew 0.3

# Trunk from the clk pin to the root
# One clkinv_16 drives the 1,300 um run at the pin line, about 0.28 pF, with 0.25 ns edges at the slow corner.
set spine_step 1400

# SRAM port leaves
# Inverters in pairs, parent and leaf, with at most this many clock pins on a leaf. One clkbuf_16 leaf for a
# port's clock pin and 32 capture flip-flops carried about 0.19 pF and gave 0.21 ns at the typical corner.
set sram_leaf_cell sky130_fd_sc_hd__clkinv_16
set sram_leaf_loads 12
# A gated port's parent and leaves
set sram_gated_parent_cell sky130_fd_sc_hd__clkinv_16
set sram_gated_leaf_cell sky130_fd_sc_hd__clkinv_16

# Leaves
# A leaf drives at most leaf_most registers within leaf_span um. With leaves of 40 registers within 200 um,
# and one leaf for all of a gate's 72 registers, 846 clock pins had edges over the 0.15 ns that sign-off allows
# at the typical corner.
set leaf_most 32
set leaf_span 150

# Timing repair
set setup_margin 0.05
set hold_margin 0.05

# SRAM input pins with the kit's 0.04 ns slew limit
set sram_limited_pins {addr0 addr1 wmask0}
set sram_pin_buffer_cell sky130_fd_sc_hd__buf_8

# Trunk cells
# Each trunk pin's column stays column_clearance um from a met4 strap's centre and from the macros, and
# column_gap um from the column of any other trunk within column_rows rows (flow/trunk_place.tcl gives the
# figures). A cell moves at most place_reach um along a row and place_rows rows up or down to find one.
set trunk_column_clearance 2.0
set trunk_column_gap 1.8
set trunk_column_rows 3
set trunk_place_reach 40
set trunk_place_rows 3
# Trunk cells keep out of rows whose centre lies within this many um of a met5 strap's centre where they can,
# since the drawing climbs a pin's pad that far along its column.
set trunk_place_band 6.4
# A join between two landings of the router's wire may slide this far along their met4 segments
set trunk_join_slide 8.0
# Trunks keep this far from the macros' clock pins on met4 and the pin's own layer
set trunk_macro_pin_room 2.0

# Room for the spare flip-flops' clocks
# A group whose nearest clk leaf pin lies further than the leaf reach gets a leaf of its own. The reach is 40 um
# short of the rule's 100 um, since the trunk cell placement still moves leaf drivers up to 40 um.
set spare_room_cell sky130_fd_sc_hd__sdfrtp_1
set spare_leaf_reach 60
# Only a group with no register clock pin on clk within this many um gets two stand-in flip-flops while the tree
# is built, 0 for every group. The leaves of the registers beside the other groups keep room for two more
# flip-flops without them; stand-ins at every group deepened the tree by two levels (L15, 3.546 ns of insertion
# at the slow corner), and leaves added beside groups after the tree unbalanced it (layout y of run r17).
set spare_stand_in_reach 60


# Gates' tree (flow/clock_feeds.tcl)
# Off in the released flow: 1 hangs the clock gates on a tree of their own beside the registers' tree. The
# gates of SRAM ports and of more than feed_registers registers (-1: none) then get a hub and a feed of their
# own, gates within feed_span um sharing a hub; none get one here, since with feed_registers at 128 the routed
# trial missed skew (0.779 ns at ss, run r19), and without feeds it met it (0.434 ns); balance_choices are the inverters tried in front of the
# earlier tree's root and each hub, and each feed takes the size of feed_sizes and the choice in front of it that
# bring its registers nearest the aim without passing it.
# Both trees take clkinv_16 alone: on one placed tree of run r19 that brought the registers' latest arrival
# 0.15 ns earlier than with clkbuf_16 beside it.
set gate_tree 0
set register_tree_cells {sky130_fd_sc_hd__clkinv_16}
set gate_tree_cells {sky130_fd_sc_hd__clkinv_16}
set gate_tree_most 8
set gate_tree_span 300
set feed_registers -1
set feed_span 800
set feed_cell sky130_fd_sc_hd__clkinv_16
set feed_sizes {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
# Feeds from the spine (flow/clock_feeds.tcl), off: 1 gives each group of fed gates within feed_span um a
# feed_root_cell on the spine's net and a feed_hub_cell for each set within feed_hub_span um (1: one a gate), and
# lets each hub and feed pass the aim by feed_overshoot ns. Run r19's trial took feed_registers 70, feed_span
# 650 and feed_balance_choices, without the clkinv_4 of balance_choices, whose pins found no trunk columns.
set feed_from_spine 0
set feed_root_cell sky130_fd_sc_hd__clkbuf_16
set feed_hub_cell sky130_fd_sc_hd__clkbuf_16
set feed_hub_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set feed_hub_span 1
set feed_overshoot 0.03
set feed_balance_choices {
    {}
    {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
    {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
    {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_8}
    {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
    {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
}
set balance_choices {
    {}
    {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
    {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
    {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_16}
    {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16}
}
