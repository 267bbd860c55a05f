# Clock trunk drawing stage

source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/checks.tcl
source flow/scenes.tcl
source flow/clock_tree.tcl
source flow/trunks.tcl
source flow/trunk_wires.tcl
source flow/trunk_spacing.tcl

read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_scenes $constraints $build_dir/trunk_draw_constraints.log
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Read the layout tool's route check and its way of holding a net to its layers
proc hold_net_layers {layers names} {}
proc check_routes {report} {
    error "no route check for this layout tool"
}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/routes.tcl]} {
    source $::env(LAYOUT_HOOKS)/routes.tcl
}

# Route the trunks alone
# Every other signal net is marked special for the route, which the router leaves as it is, so that the trunks
# find the trunk layers empty but for the grid and the macros.
set block [ord::get_db_block]
set trunks [trunk_nets]
set trunk_missed_pins {}
set others {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || $net in $trunks || [$net isSpecial]} continue
    $net setSpecial
    lappend others $net
}
detailed_route -output_drc $build_dir/trunk_draw_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -droute_time_limit $route_time_limit -verbose 0
foreach net $others {
    $net clearSpecial
}
set unrouted [lmap net $trunks { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
if {[llength $unrouted]} {
    error "trunk_draw: [llength $unrouted] trunk nets have no route: [lrange $unrouted 0 9]"
}
puts "trunk_draw: routed [llength $trunks] clock trunk nets alone, with [llength $others] signal nets left unrouted"

# Redraw each trunk as straight via stacks from its pins, each at the column that the placement gave it
# The router's met4 and met5 are kept where they keep twice the layer spacing from the grid, the macros, the
# other trunks and the pads that stand at the columns of the other trunks' pins. The rest is dropped, and the
# parts that it leaves are joined again by a search on met4 and met5.
unset -nocomplain ::trunk_routes
array set ::trunk_routes {}
foreach net $trunks {
    set ::trunk_routes([$net getName]) [trunk_route [$net getWire]]
}
trunk_setup $trunks
set trunk_grid_spacing [trunk_least_spacing $trunk_met4_level]
set trunk_grid_met5_spacing [trunk_least_spacing [expr {$trunk_met4_level + 1}]]
set trunk_maze 1
set trunk_own_via_check 1
trunk_add_strict_obstacles $trunks
trunk_reserve_columns $trunks

# Draw the shortest nets first, each against the grid, the macros, the columns and the nets already drawn
# The router's wire of a net not yet drawn is no obstacle: it is its own net's to keep or drop when that net is
# drawn. Short nets, such as those between a clock gate's inverter and its leaves, have the least room to go
# round, and the long nets find their way round them.
foreach net $trunks {
    trunk_remove_obstacles [$net getName]
}
set order {}
foreach net $trunks {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lappend order [list [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}] [$net getName] $net]
}
set trunks [lmap entry [lsort -integer -index 0 [lsort -index 1 $order]] { lindex $entry 2 }]
set missed 0
set retry {}
foreach net $trunks {
    set net_missed [trunk_mend_net $net 1]
    incr missed $net_missed
    if {$net_missed} {
        lappend retry $net
    }
}
puts "trunk_draw: drew [llength $trunks] trunk nets, $missed pins or parts left"

# Draw again the nets that missed a pin, now that every other net stands as drawn
set trunk_missed_pins {}
set missed 0
set open {}
foreach net $retry {
    set net_missed [trunk_mend_net $net 1]
    incr missed $net_missed
    if {$net_missed} {
        lappend open $net
    }
}
puts "trunk_draw: drew [llength $retry] of them again, $missed pins or parts left on [llength $open] nets"

# Rip up the nets round each net still left open, draw it, then draw them again round it
# A net drawn early can close the only way out of a later net's pin; drawn after that pin's net, it goes round.
for {set round 1} {$round <= 2 && $missed} {incr round} {
    set missed 0
    set next {}
    foreach net $open {
        set name [$net getName]
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [iterm_centre $iterm] x y
            lappend xs $x
            lappend ys $y
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set box [list [expr {[lindex $xs 0] - 10000}] [expr {[lindex $ys 0] - 10000}] [expr {[lindex $xs end] + 10000}] \
            [expr {[lindex $ys end] + 10000}]]
        set ripped {}
        foreach level [list $trunk_met4_level [expr {$trunk_met4_level + 1}]] {
            foreach obstacle [trunk_obstacles_near $level $box] {
                set owner [lindex $obstacle 4]
                if {$owner eq "grid" || $owner eq $name || [string match "* column" $owner]} continue
                lappend ripped $owner
            }
        }
        set ripped [lsort -unique $ripped]
        foreach other $ripped {
            trunk_remove_obstacles $other
        }
        set net_missed [trunk_mend_net $net 1]
        if {$net_missed} {
            lappend next $net
        }
        foreach other $ripped {
            set other_missed [trunk_mend_net [$block findNet $other] 1]
            if {$other_missed} {
                lappend next [$block findNet $other]
            }
            incr net_missed $other_missed
        }
        puts "trunk_draw: round $round drew $name again after ripping up [llength $ripped] nets round it, $net_missed pins or parts left"
        incr missed $net_missed
    }
    set open [lsort -unique $next]
}
foreach iterm $trunk_missed_pins {
    lassign [iterm_centre $iterm] x y
    puts [format "trunk_draw: no stack for %s/%s at %.2f %.2f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Count what the router's check finds on the trunks, the signal nets' opens aside
proc trunk_draw_markers {report trunks} {
    check_routes $report
    set channel [open $report]
    set found {}
    set trunk_names [lmap net $trunks { $net getName }]
    foreach {match type sources x y} [regexp -all -inline -line {violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)} [read $channel]] {
        foreach source $sources {
            if {[string range $source 4 end] in $trunk_names} {
                lappend found [list $type [string range $source 4 end] [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
                break
            }
        }
    }
    close $channel
    return $found
}
set found [trunk_draw_markers $build_dir/trunk_draw_check.rpt $trunks]

# Take out the patches that the router's check finds loose, and check again
# A notch patch whose shapes the router already counts as one is loose to its check.
for {set round 1} {$round <= 3} {incr round} {
    set loose 0
    foreach marker $found {
        lassign $marker type name x y
        if {$type ne "LoosePatch"} continue
        set plan $::trunk_plans($name)
        set index [lsearch -exact -index 0 $plan patch]
        while {$index >= 0} {
            lassign [lindex $plan $index] kind level x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} break
            set index [lsearch -start [expr {$index + 1}] -exact -index 0 $plan patch]
        }
        if {$index < 0} continue
        set ::trunk_plans($name) [lreplace $plan $index $index]
        trunk_write_wire [$block findNet $name] $::trunk_plans($name)
        puts "trunk_draw: took the loose patch at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] off $name"
        incr loose
    }
    if {!$loose} break
    set found [trunk_draw_markers $build_dir/trunk_draw_check.rpt $trunks]
}

# Bridge on met5 the met4 that stands alone on a trunk pin over the antenna rule, and check again
# The router mends the signal nets' antennas itself, but leaves the drawn trunks as they are.
set trunk_names [lmap net $trunks { $net getName }]
for {set round 1} {$round <= 3} {incr round} {
    check_antennas -report_file $build_dir/trunk_draw_antennas.rpt
    set over [trunk_antenna_pins $build_dir/trunk_draw_antennas.rpt $trunk_names]
    puts "trunk_draw: [llength $over] trunk pins over the antenna rule"
    set bridged 0
    foreach entry $over {
        lassign $entry name pin
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]}]
        if {$iterm eq "NULL"} {
            error "trunk_draw: no pin $pin on $name"
        }
        incr bridged [trunk_antenna_jumper [$block findNet $name] $iterm]
    }
    if {!$bridged} break
    set found [trunk_draw_markers $build_dir/trunk_draw_check.rpt $trunks]
}

set markers [llength $found]
foreach marker $found {
    puts "trunk_draw: router check finds [lindex $marker 0] on [lindex $marker 1]"
}
puts "trunk_draw: $markers router violations on the drawn trunks"
puts "trunk_draw: $missed trunk pins without a stack or parts left apart"
set channel [open $build_dir/trunk_draw_open.txt w]
puts $channel $missed
close $channel

write_trunk_plans $build_dir/trunk_plans.tcl
write_db $build_dir/trunk_draw.odb
write_def $build_dir/trunk_draw.def
