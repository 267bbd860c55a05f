# laypnr hook: route checks and layer ranges

# Hold nets to a range of routing layers with laypnr's own command
proc hold_net_layers {layers names} {
    set_net_routing -layers $layers $names
}

# Check the routed design with laypnr's router and write its faults to a report
proc check_routes {report} {
    detailed_route -check_only -output_drc $report -verbose 0
}
