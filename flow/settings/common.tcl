# Common layout settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1

# Design and folders
set top bdet
set build_dir build/flow
set macro_view_dir $build_dir/kit
# The stages up to finish build the base layout from the base design's netlist and constraints, which flow.mk
# gives them (BASE_NETLIST, BASE_CONSTRAINTS); the link reset change stage reads the design's own constraints.
set netlist build/synth/bdet.v
set constraints constraints/func.sdc
set change_constraints constraints/func.sdc
if {[info exists ::env(BASE_NETLIST)]} {
    set netlist $::env(BASE_NETLIST)
}
if {[info exists ::env(BASE_CONSTRAINTS)]} {
    set constraints $::env(BASE_CONSTRAINTS)
}
set thread_count 8

# Cells that repair must not choose
# and2_0 breaks the kit's npc.2 rule against the cell in the row above it; synthesis leaves it out too.
set unused_cells {sky130_fd_sc_hd__and2_0}

# Supplies
set power_net VDD
set ground_net VSS
