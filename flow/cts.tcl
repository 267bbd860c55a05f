# Clock tree stage

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/scenes.tcl
source flow/clock_tree.tcl
source flow/ports.tcl

read_db $build_dir/place.odb
read_scenes $constraints $build_dir/cts_constraints.log
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# Buffer each clock port at its pin
set clk_port_buffer [buffer_port clk $port_buffer_cell]
set ring_port_buffer [buffer_port ring_clk $port_buffer_cell]

# Give every other port that meets logic a buffer of its own at its pin
buffer_ports_alone $data_port_buffer_cell

# Place the clk root in the macro channel nearest the core centre, on the line of the clk pin
# The centre itself lies on the delay64 macro, and the channel on the pin's line lets one met5 run feed the
# root straight from the port buffer.
lassign [pin_centre clk] pin_x pin_y
set root_x [channel_nearest_centre $pin_y]
set clk_root [insert_buffer -net [output_net $clk_port_buffer] -buffer_cell $root_buffer_cell \
    -location [list $root_x $pin_y] -buffer_name clk_root -net_name clk_trunk]
puts "cts: clk root [get_full_name $clk_root] at [format {%.1f %.1f} $root_x $pin_y], [format %.1f [expr {abs($root_x - [core_centre_x])}]] um from the core centre"

# Hang each SRAM and its capture flip-flops on a leaf buffer of its own
set sram_leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend sram_leaves [sram_leaf $inst [output_net $clk_root] $sram_leaf_cell]
}

# Build the trees behind the clock gates first
# The trees from the roots, built next, then see how late each gate's registers are and balance them.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
set tree_options [list -root_buf $root_buffer_cell -buf_list $tree_buffer_cells -max_slew $tree_max_slew \
    -max_skew $tree_max_skew -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter -distance_between_buffers $buffer_distance \
    -apply_ndr none]
puts "cts: building trees behind [llength $gated_nets] clock gates"
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options

# Build the trees from the clk root and the ring_clk port buffer
set root_nets [list [get_full_name [output_net $clk_root]] [get_full_name [output_net $ring_port_buffer]]]
puts "cts: building trees on [join $root_nets {, }]"
clock_tree_synthesis -clk_nets $root_nets {*}$tree_options
report_cts

# Keep the hand-placed trunk and SRAM leaf buffers as built
set_dont_touch [list $clk_port_buffer $ring_port_buffer $clk_root {*}$sram_leaves]
detailed_placement
check_sram_leaves

# Time the ports against the built tree
set ::clock_tree_built 1
read_scenes $constraints $build_dir/cts_constraints.log
estimate_parasitics -placement
report_scenes "after the tree"
report_clock_skew
report_clock_latency

# Repair setup, then hold at the slow and fast corners
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_scenes "after repair"

# Buffer each SRAM pin that carries the kit's slew limit, at the pin
# The buffers come after hold repair, so that no hold cell sits between them and their pins.
set pin_buffers [buffer_sram_pins $sram_limited_pins $sram_pin_buffer_cell]
set_dont_touch $pin_buffers
detailed_placement
check_placement
check_sram_leaves
check_macros $macro_spacing
check_supplies $power_net $ground_net
estimate_parasitics -placement
report_scenes "after the SRAM pin buffers"
report_clock_skew
report_clock_latency

# Report the result
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_buffer_levels

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
