# ECO stage

source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/checks.tcl
source flow/scenes.tcl
source flow/trunks.tcl
source flow/trunk_wires.tcl

read_db $build_dir/droute.odb
source $build_dir/trunk_plans.tcl
set ::clock_tree_built 1
read_scenes $constraints $build_dir/eco_constraints.log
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
set_placement_padding -masters $padded_cells -left 1 -right 1

# Run the layout tool's own repair of the routed design, if it has one
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/eco.tcl]} {
    source $::env(LAYOUT_HOOKS)/eco.tcl
}

# Route again each signal net that has wire on met5, held to met1 to met4
# From the second round on, a buffer or inverter that drives one load far away is moved beside that load
# first. Repair puts such cells beside the logic that feeds them, and their long wire then crosses the busy
# corners of the SRAM rows, where the router lifts it over the power straps.
set round 0
set lifted [nets_on_layer $top_layer]
puts "eco: [llength $lifted] signal nets on $top_layer after the repair"
while {[llength $lifted] && $round < $eco_rounds} {
    incr round
    remove_fillers
    global_route -start_incremental
    set touched $lifted
    if {$round > 1} {
        foreach net $lifted {
            set driver ""
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    lappend loads $iterm
                }
            }
            if {$driver eq "" || [llength $loads] != 1 || [$driver isDoNotTouch] || ![regexp {__(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} continue
            lassign [[[lindex $loads 0] getInst] getLocation] x y
            $driver setLocation $x [expr {$y - [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
            puts "eco: moved [$driver getName] beside the load of [$net getName]"
            foreach iterm [$driver getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend touched [$iterm getNet]
                }
            }
        }
        detailed_placement
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    hold_net_layers $signal_layers [lmap net $touched { $net getName }]
    global_route -end_incremental
    filler_placement -prefix FILL_ [concat $decap_cells $narrow_fill_cells]
    global_connect
    hold_trunk_wires [trunk_nets]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    release_trunk_wires [trunk_nets]
    set lifted [nets_on_layer $top_layer]
    puts "eco: round $round routed [llength $touched] nets again, [llength $lifted] left on $top_layer"
}

# Put the trunks back as drawn, since the repair routes them again too
route_with_trunks_held [trunk_nets] [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1] \
    $build_dir/eco_trunk_check.rpt

# Count what the router left
check_routes $build_dir/eco_check.rpt
set channel [open $build_dir/eco_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $markers router violations left"
set_placement_padding -masters $padded_cells -left 0 -right 0
check_placement
check_supplies $power_net $ground_net

write_db $build_dir/eco.odb
write_def $build_dir/eco.def
