# Floorplan settings

# Core
# Utilization counts the macros, and the cell area counts every flip-flop as its scan twin.
set site unithd
set target_utilization 0.46
set aspect_ratio 0.5
# Core outline, frozen with the RTL at the size of layout L7
set frozen_core {3262.32 1629.28}
# Die margins on the site and row grids
set core_margin_x 10.12
set core_margin_y 10.88

# Macros
set macro_spacing 60.0
set north_channel 16.32
set macro_halo 2.0
# SRAM rows routed with their top edges 0.8 and 1.5 um above a multiple of 6.9 um, and overflowed at 2.5 and 3.6
set top_edge_pitch 6.9
set top_edge_low 0.8
set top_edge_high 1.5
# Rows the core height may move by to let the north row meet that pitch
set height_search_rows 15
# Port 0 faces south in both rows
set macro_orientation R0

# Macro roles, west to east in each row
# Each role names its master and a pattern on the instance path that must match exactly one macro.
set north_row {
    history0 sky130_sram_2kbyte_1rw1r_32x512_8 *u_hist0.u_sram
    history1 sky130_sram_2kbyte_1rw1r_32x512_8 *u_hist1.u_sram
    map0 sky130_sram_2kbyte_1rw1r_32x512_8 *u_map0.u_sram
    map1 sky130_sram_2kbyte_1rw1r_32x512_8 *u_map1.u_sram
}
set middle_row {
    hop_buffer sky130_sram_1kbyte_1rw1r_32x256_8 *u_hopbuf.u_sram
    delay128 sky130_sram_1kbyte_1rw1r_32x256_8 *u_dly128.u_sram
    delay64 sky130_sram_1kbyte_1rw1r_32x256_8 *u_dly64.u_sram
    spectrum sky130_sram_1kbyte_1rw1r_32x256_8 *u_spectrum.*u_sram
    preamble sky130_sram_1kbyte_1rw1r_32x256_8 *u_pre.u_sram
}

# Pins
set pin_file flow/pins.csv
set south_pin_layer met2
set west_pin_layer met3
set south_pin_pitch 4.6
set west_pin_pitch 5.44
# Centre of each south interface, as a share of the core width
set south_interface_centre {hop 0.25 desc 0.75}
# Height of the first west pin (clk), as a share of the core height
set west_pin_start 0.5

# Taps
set tap_distance 14

# Power grid
# met5 pitch over width stays at or below 50 for the drop budget, and leaves tracks for the clock trunks.
set rail_width 0.48
set met4_width 1.6
set met4_pitch 40.8
set met4_offset 20.4
set met5_width 3.2
set met5_pitch 81.6
set met5_offset 40.8
set supply_pin_length 6.4
