# laypnr hook of the detailed route stage

# Route the clock trunks first
# With the trunks first, each reaches its cell pins by a plain via stack before other wires crowd the pins.
lappend route_options -first_nets $trunk_names
puts "route: [llength $trunk_names] clock trunk nets routed first"
