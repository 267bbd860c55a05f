# Global route stage

source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/checks.tcl
source flow/scenes.tcl
source flow/clock_tree.tcl
source flow/trunks.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_scenes $constraints $build_dir/groute_constraints.log
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_placement_padding -masters $padded_cells -left 1 -right 1

# Give every trunk net twice the width and spacing on the trunk layers
# Below them the rule stays the default, so that the via stack at each cell pin lands on pads of the usual size.
set trunk_layer_span [string map {- :} $trunk_layers]
create_ndr -name $trunk_rule -width [list $trunk_layer_span *$trunk_width_factor] \
    -spacing [list $trunk_layer_span *$trunk_spacing_factor]
set trunks [trunk_nets]
foreach net $trunks {
    assign_ndr -ndr $trunk_rule -net [$net getName]
}
puts "route: [llength $trunks] clock trunk nets on $trunk_layers under rule $trunk_rule"

# Run the layout tool's own settings for this stage, if it has any
set sram_leaf_nets [sram_leaf_nets]
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/groute.tcl]} {
    source $::env(LAYOUT_HOOKS)/groute.tcl
}

# Route globally, and stop on any overflow
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose

# Repair antennas with diodes
# Bridges that the router adds later can hop over met4 on met5, which carries only the grid and the trunks.
repair_antennas $diode_cell -diode_only -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
set antennas [check_antennas -report_file $build_dir/groute_antennas.rpt]
puts "route: $antennas antenna violations left after repair"

# Repair timing on the global routes
estimate_parasitics -global_routing
report_scenes "at global route"
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Repair once more where the incremental route has moved the repaired nets
# The first round prices each new buffer's net before it is routed, and a net that the route then takes
# round a congested channel can lose nanoseconds.
estimate_parasitics -global_routing
if {[worst_slack -max] < $route_slack_floor || [worst_slack -min] < $route_slack_floor} {
    report_scenes "after the first repair"
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
}

# Judge the global routes
estimate_parasitics -global_routing
report_scenes "after repair"
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
if {$worst_setup < $route_slack_floor || $worst_hold < $route_slack_floor} {
    error "global routes miss timing (setup [format %.3f $worst_setup], hold [format %.3f $worst_hold] ns), over the $route_slack_floor ns that detailed routing may start from"
}

# Fill the rows with decap before detailed routing, and the gaps too narrow for it with fill cells
filler_placement -prefix FILL_ [concat $decap_cells $narrow_fill_cells]
global_connect

# Check the rows without the padding, which the fill has now taken
set_placement_padding -masters $padded_cells -left 0 -right 0
check_placement
check_supplies $power_net $ground_net

report_design_area
write_db $build_dir/groute.odb
write_def $build_dir/groute.def
