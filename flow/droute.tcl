# Detailed route stage

source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/checks.tcl
source flow/scenes.tcl
source flow/trunks.tcl
source flow/trunk_wires.tcl

read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_scenes $constraints $build_dir/droute_constraints.log
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Read the layout tool's route check and its way of holding a net to its layers
# A router without them leaves nets to its own layer choice, and a stage that needs the check stops.
proc hold_net_layers {layers names} {}
proc check_routes {report} {
    error "no route check for this layout tool"
}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/routes.tcl]} {
    source $::env(LAYOUT_HOOKS)/routes.tcl
}

# Run the layout tool's own settings for this stage, if it has any
set trunk_names [lmap net [trunk_nets] { $net getName }]
set route_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/droute.tcl]} {
    source $::env(LAYOUT_HOOKS)/droute.tcl
}

# Route in detail
# met5 is open to the router for the clock trunks, whose rule keeps them to met4 and met5; signal guides stay on
# met1 to met4.
detailed_route -output_drc $build_dir/droute_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1 {*}$route_options

# Redraw each trunk as straight via stacks from its pins to met4, and route the neighbours round it
finish_trunk_wires [trunk_nets] [list -output_drc $build_dir/trunk_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -verbose 1] $build_dir/trunk_check.rpt
write_trunk_plans $build_dir/trunk_plans.tcl

# Count the signal nets that the router took onto met5
# The router leaves set_net_routing where it finds no other way past a blockage, and the ECO stage routes them
# again.
set lifted [nets_on_layer $top_layer]
puts "route: [llength $lifted] signal nets on $top_layer, first: [lindex [lmap net $lifted { $net getName }] 0]"

# Count what the router left
check_routes $build_dir/droute_check.rpt
set channel [open $build_dir/droute_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "route: $markers router violations left"
set antennas [check_antennas -report_file $build_dir/droute_antennas.rpt]
puts "route: $antennas antenna violations"

global_connect
check_supplies $power_net $ground_net
write_db $build_dir/droute.odb
write_def $build_dir/droute.def
