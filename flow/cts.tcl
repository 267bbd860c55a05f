# Clock tree stage

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/scenes.tcl
source flow/clock_tree.tcl
source flow/clock_gates.tcl
source flow/ports.tcl

read_db $build_dir/place.odb
read_scenes $constraints $build_dir/cts_constraints.log
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_placement_padding -masters $padded_cells -left 1 -right 1
set block [ord::get_db_block]

# Buffer each clock port at its pin
set clk_port_buffer [buffer_port clk $port_buffer_cell]
set ring_port_buffer [buffer_port ring_clk $port_buffer_cell]

# Give every other port that meets logic a buffer of its own at its pin, and keep it there
# Timing repair had removed three of them (hop_tvalid, rst_n, ring_rst_n), or hung logic beside a buffer that
# placement had put there, which sign-off's port buffer check then failed.
set_dont_touch [buffer_ports_alone $data_port_buffer_cell]

# Place the clk root in the macro channel nearest the core centre, on the line of the clk pin
# The centre itself lies on the delay64 macro, and the channel on the pin's line lets one met5 run feed the
# root straight from the port buffer.
lassign [pin_centre clk] pin_x pin_y
set root_x [channel_nearest_centre $pin_y]
set clk_root [insert_buffer -net [output_net $clk_port_buffer] -buffer_cell $root_buffer_cell \
    -location [list $root_x $pin_y] -buffer_name clk_root -net_name clk_trunk]
puts "cts: clk root [get_full_name $clk_root] at [format {%.1f %.1f} $root_x $pin_y], [format %.1f [expr {abs($root_x - [core_centre_x])}]] um from the core centre"

# Hang each clocked SRAM port and that port's capture flip-flops on a leaf buffer of their own
set sram_leaves {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {0 1} {
        set leaf [sram_leaf $inst $port [output_net $clk_root] $sram_leaf_cell]
        if {$leaf ne ""} {
            lappend sram_leaves $leaf
        }
    }
}

# Drive each clock gate's registers through a buffer beside the gate and leaves of their own
set gate_leaves [gate_leaves $gate_leaf_cell $gate_cell]

# Build the clk tree below the root by location
# The tree builder splits in two at each level and took 6 levels below the root for the 7,000 clk sinks.
# This tree has five, each net light enough for sharp edges, and so stays within seven levels in all.
set clk_tree [build_clk_tree [output_net $clk_root] $tree_buffer_cell]

# Build the ring_clk tree from its port buffer
# The builder balances the gate leaves, each with the delay of its own branch, against the registers.
set ring_net [get_full_name [output_net $ring_port_buffer]]
puts "cts: building the tree on $ring_net"
clock_tree_synthesis -clk_nets [list $ring_net] -root_buf $root_buffer_cell -buf_list $tree_buffer_cell \
    -max_slew $tree_max_slew -max_skew $tree_max_skew -sink_clustering_size $leaf_most \
    -sink_clustering_max_diameter $leaf_span -apply_ndr none
report_cts

# Keep the hand-placed clk tree and the SRAM and gate leaves as built, nets too
# Without the nets, repair put clkbuf_2 slew buffers on the tree.
set kept [list $clk_port_buffer $ring_port_buffer $clk_root {*}$sram_leaves {*}$gate_leaves {*}$clk_tree]
set_dont_touch $kept
set_dont_touch [lmap inst $kept { output_net $inst }]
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
