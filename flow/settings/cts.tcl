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
set sram_leaf_cell sky130_fd_sc_hd__clkbuf_16
set gate_leaf_cell sky130_fd_sc_hd__clkbuf_16
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set max_buffer_levels 7

# Tree targets at the slow corner
# Sign-off holds clock pins to 0.15 ns at the typical corner; slow-corner edges are about 1.8 times as long.
set tree_max_slew 0.25
set tree_max_skew 0.3

# clk tree levels
# A leaf drives at most leaf_most registers within leaf_span um, and a mid at most mid_most leaves within
# mid_span um. With leaves of 40 registers within 200 um, and one leaf for all of a gate's 72 registers, 846
# clock pins had edges over the 0.15 ns that sign-off allows at the typical corner.
set leaf_most 32
set leaf_span 150
set mid_most 12
set mid_span 600

# Timing repair
set setup_margin 0.05
set hold_margin 0.05

# SRAM input pins with the kit's 0.04 ns slew limit
set sram_limited_pins {addr0 addr1 wmask0}
set sram_pin_buffer_cell sky130_fd_sc_hd__buf_8
