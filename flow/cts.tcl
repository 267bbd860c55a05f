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
source flow/clock_feeds.tcl
source flow/ports.tcl
source flow/trunks.tcl
source flow/trunk_wires.tcl
source flow/trunk_place.tcl
source flow/spares.tcl

read_db $build_dir/place.odb
read_scenes $constraints $build_dir/cts_constraints.log
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_placement_padding -masters $padded_cells -left 1 -right 1
set block [ord::get_db_block]

# Buffer the ring_clk port at its pin
set ring_port_buffer [buffer_port ring_clk $port_buffer_cell]

# Give every other port that meets logic a buffer of its own at its pin, and keep it there
# Timing repair had removed three of them (hop_tvalid, rst_n, ring_rst_n), or hung logic beside a buffer that
# placement had put there, which sign-off's port buffer check then failed.
set_dont_touch [buffer_ports_alone $data_port_buffer_cell]

# Run the clk trunk from an inverter at the pin to the root by inverters
# The root stands in the macro channel nearest the core centre, on the line of the clk pin, since the centre
# itself lies on the delay64 macro. At the aged slow corner clkbuf_16 costs 0.4 to 0.5 ns a stage and clkinv_16
# about half, so the trunk is made of clkinv_16 in pairs, the one at the pin included.
lassign [pin_centre clk] pin_x pin_y
lassign [build_spine clk $trunk_cell $spine_step [channel_nearest_centre $pin_y] $pin_y] spine root_net

# Hang each clocked SRAM port and that port's capture flip-flops on leaves of their own under one parent
# A gated port's parent stands beside its gate, and its input registers share the leaves.
set sram_groups {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {0 1} {
        set gate [sram_port_gate $inst $port]
        if {$gate ne "NULL"} {
            lappend sram_groups {*}[sram_gate_group $inst $port $sram_gated_parent_cell $sram_gated_leaf_cell $gate_cell $sram_leaf_loads]
            lappend sram_gates $gate
        } else {
            lappend sram_groups {*}[sram_port_group $inst $port $root_net $sram_leaf_cell $sram_leaf_loads]
        }
    }
}

# Drive each other clock gate's registers through an inverter beside the gate and leaves of their own
set gate_leaves [gate_leaves $gate_leaf_cell $gate_cell $sram_gates]

if {$gate_tree} {
    # Hang the clock gates on a tree of their own beside the root (flow/clock_feeds.tcl), and give those of
    # SRAM ports and of more than feed_registers registers a hub and feed of their own on its root net
    set root_driver [net_driver $root_net]
    set spine_net [[$root_driver findITerm A] getNet]
    lassign [$root_driver getLocation] root_dbu_x root_dbu_y
    set fed_gates [expr {$feed_registers < 0 ? {} : [long_branch_gates $root_net $feed_registers]}]
    set tree_gates [lmap gate [clock_gates] { expr {[[$gate findITerm CLK] getNet] eq $root_net && $gate ni $fed_gates ? $gate : [continue]} }]
    set gate_root_net [gate_root $spine_net [ord::dbu_to_microns $root_dbu_x] [expr {[ord::dbu_to_microns $root_dbu_y] + 2.72}] $trunk_cell $tree_gates]
    if {$feed_from_spine} {
        # The fed gates stay off every net while the builder works, and get their feeds from the spine after
        foreach gate $fed_gates {
            [$gate findITerm CLK] disconnect
        }
    } else {
        lassign [gate_feeds $gate_root_net $fed_gates $feed_cell $feed_span] feed_cells feeds
    }

    # Build the registers' tree, then the gates' tree, and balance them
    set stand_ins [add_leaf_room $root_net $spare_stand_in_reach]
    puts "cts: building the tree on [$root_net getName]"
    set_max_transition $tree_max_clock_slew -clock_path [all_clocks]
    clock_tree_synthesis -clk_nets [list [$root_net getName]] -buf_list $register_tree_cells \
        -max_slew $tree_max_slew -max_sink_slew $tree_max_sink_slew -max_skew $tree_max_skew \
        -sink_clustering_size $leaf_most -sink_clustering_max_diameter $leaf_span -apply_ndr none
    remove_leaf_room $stand_ins
    add_spare_leaves $root_net $tree_buffer_cell $spare_leaf_reach
    puts "cts: building the tree on [$gate_root_net getName]"
    clock_tree_synthesis -clk_nets [list [$gate_root_net getName]] -buf_list $gate_tree_cells \
        -max_slew $tree_max_slew -max_skew $tree_max_skew -sink_clustering_size $gate_tree_most \
        -sink_clustering_max_diameter $gate_tree_span -apply_ndr none
    if {$feed_from_spine} {
        # Each fed gate's root stands on the spine's net, at the spine's point nearest its gates
        lassign [pin_centre clk] spine_x spine_y
        lassign [spine_feeds $spine_net $fed_gates $feed_cell $feed_root_cell $feed_hub_cell $feed_span $feed_hub_span \
            [expr {$spine_x + 20.0}] [ord::dbu_to_microns $root_dbu_x] $spine_y] feed_cells feeds
    }
    set ::clock_tree_built 1
    read_scenes $constraints $build_dir/cts_constraints.log
    if {$feed_from_spine} {
        balance_trees $root_driver [net_driver $gate_root_net] $feeds $feed_balance_choices $feed_sizes \
            $feed_overshoot $feed_hub_sizes
    } else {
        balance_trees $root_driver [net_driver $gate_root_net] $feeds $balance_choices $feed_sizes
    }
} else {
    # Build the clk tree below the root
    # The builder balances the gates and SRAM parents, each with the delay of its own branch, against the registers.
    # Leaves aim at 4/5 of the sink slew, which keeps clock pins under 0.15 ns at the typical corner.
    # Every clock net of the tree is held to 0.30 ns, below the 0.40 ns limit, because the builder otherwise let
    # one inverter drive 0.41 pF with 0.40 ns edges and the routed wire then decided the skew.
    set stand_ins [add_leaf_room $root_net $spare_stand_in_reach]
    puts "cts: building the tree on [$root_net getName]"
    set_max_transition $tree_max_clock_slew -clock_path [all_clocks]
    clock_tree_synthesis -clk_nets [list [$root_net getName]] -buf_list $tree_cells \
        -max_slew $tree_max_slew -max_sink_slew $tree_max_sink_slew -max_skew $tree_max_skew \
        -sink_clustering_size $leaf_most -sink_clustering_max_diameter $leaf_span -apply_ndr none
    remove_leaf_room $stand_ins
    add_spare_leaves $root_net $tree_buffer_cell $spare_leaf_reach
}

# Build the ring_clk tree from its port buffer
# The builder balances the gate leaves, each with the delay of its own branch, against the registers.
set ring_net [get_full_name [output_net $ring_port_buffer]]
puts "cts: building the tree on $ring_net"
clock_tree_synthesis -clk_nets [list $ring_net] -root_buf $root_buffer_cell -buf_list $tree_buffer_cell \
    -max_slew $tree_max_slew -max_skew $tree_max_skew -sink_clustering_size $leaf_most \
    -sink_clustering_max_diameter $leaf_span -apply_ndr none
report_cts

# Keep both trees as built, nets too
# Without the nets, repair put clkbuf_2 slew buffers on the tree.
lassign [clock_network] clock_cells clock_nets
set_dont_touch [lmap inst $clock_cells { sta::db_to_sta_inst $inst }]
set_dont_touch [lmap net $clock_nets { sta::db_to_sta_net $net }]
global_connect
detailed_placement

# Place the trunk cells by the column rule, and lock them
# Each trunk pin gets a column for its via stack clear of the met4 straps and of the other trunks' columns, and
# each clock gate gets the inverter that it drives on its output's column in the next row (flow/trunk_place.tcl).
place_trunk_cells [trunk_nets] $trunk_place_reach $trunk_place_rows $trunk_column_clearance $trunk_column_gap \
    $trunk_column_rows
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
