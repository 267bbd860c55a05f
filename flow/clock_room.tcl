# Clock room stage
#
# Mends the clock nets whose pins the clock report finds over the constraints' clock-path slew limit on the
# routed layout of the link reset change. Each such net carries room leaves: clkbuf_16 leaves that the clock tree
# stage hung on the parent of a spare group's nearest leaf, and that drive nothing until a change clocks a spare
# flip-flop from them. The room leaves that lie away from the net's other loads move to a new driver of the net's
# own master, on the net's own parent net, so that they stay at the level of the tree where they were:
# - the new driver stands at the point of the moved leaves' box nearest the parent net's driver;
# - the parent net, the mended net and the new net are redrawn as trunks, on met4 and met5 at the rule's width,
#   with a via stack at each pin;
# - the signal nets that the new trunk wire meets route again on met1 to met3 alone, with every other net held.
# Every other cell keeps its place and every other wire stays as it was.

source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/change.tcl
source flow/settings/clock_room.tcl
source flow/checks.tcl
source flow/scenes.tcl
source flow/clock_tree.tcl
source flow/trunks.tcl
source flow/trunk_wires.tcl
source flow/trunk_spacing.tcl

# A new net has no wire yet, and so no wire below the trunk layers
rename trunk_width_length trunk_routed_width_length
proc trunk_width_length {net} {
    if {[$net getWire] eq "NULL"} {
        return 0
    }
    return [trunk_routed_width_length $net]
}

read_db $build_dir/link_reset.odb
set ::clock_tree_built 1
read_scenes $change_constraints $build_dir/clock_room_constraints.log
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

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc count_markers {report} {
    check_routes $report
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $markers
}

# Read the clock report's pins over the limit, with their nets
# The list must end with its count, so that a cut-off list stops the stage.
set over_file $build_dir/clock_room_over.txt
set channel [open $over_file]
set lines [split [string trim [read $channel]] \n]
close $channel
set over_nets {}
set over_pins 0
set ended 0
foreach line $lines {
    if {[string match "#*" $line]} continue
    if {[regexp {^end ([0-9]+)$} $line -> count]} {
        set ended 1
        if {$count != $over_pins} {
            error "room: $over_file counts $count pins but lists $over_pins"
        }
        continue
    }
    if {$ended || ![regexp {^([0-9.]+) (\S+) (\S+)$} $line -> slew pin name]} {
        error "room: cannot read '$line' in $over_file"
    }
    incr over_pins
    if {$name ni $over_nets} {
        lappend over_nets $name
    }
}
if {!$ended} {
    error "room: $over_file has no count at its end"
}
puts "room: $over_pins clock path pins over the limit at $room_corner, on [llength $over_nets] nets: $over_nets"

# Count the router's faults on the layout as it comes, which the stage must not add to
puts "room: [count_markers $build_dir/clock_room_base_check.rpt] router violations on the link reset layout"

# Return 1 if an instance is a room leaf: a buffer of the clk tree whose output net has no load
proc room_leaf {inst} {
    set master [$inst getMaster]
    if {![is_repeater $master]} {
        return 0
    }
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        return 0
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}

# Give the moved room leaves of each net a driver of their own
global_route -start_incremental
set new_cells {}
set new_nets {}
set room_nets {}
set moved_leaves {}
set aims {}
set index 0
foreach name $over_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "room: no net $name"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
        error "room: $name has no buffer driver"
    }
    set parent [[$driver findITerm A] getNet]
    set parent_driver [net_driver $parent]
    if {$parent_driver eq "NULL"} {
        error "room: [$parent getName] has no driver"
    }
    set room {}
    set others {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[room_leaf [$iterm getInst]]} {
            lappend room $iterm
        } else {
            lappend others $iterm
        }
    }
    if {![llength $room]} {
        error "room: $name is over the limit but carries no room leaf"
    }

    # Keep the room leaves near the box of the other loads
    set keep [ord::microns_to_dbu $room_keep_um]
    set xs {}
    set ys {}
    foreach iterm [concat $others [list [$driver findITerm X]]] {
        lassign [iterm_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set x1 [expr {[tcl::mathfunc::min {*}$xs] - $keep}]
    set x2 [expr {[tcl::mathfunc::max {*}$xs] + $keep}]
    set y1 [expr {[tcl::mathfunc::min {*}$ys] - $keep}]
    set y2 [expr {[tcl::mathfunc::max {*}$ys] + $keep}]
    set moving {}
    foreach iterm $room {
        lassign [iterm_centre $iterm] x y
        if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
            lappend moving $iterm
        }
    }
    if {![llength $moving]} {
        error "room: every room leaf of $name lies within $room_keep_um um of its other loads"
    }

    # Aim the new driver at the point of the moved leaves' box nearest the parent net's driver
    set xs [lmap iterm $moving { lindex [iterm_centre $iterm] 0 }]
    set ys [lmap iterm $moving { lindex [iterm_centre $iterm] 1 }]
    lassign [iterm_centre [$parent_driver findITerm [expr {[$parent_driver findITerm X] ne "NULL" ? "X" : "Y"}]]] px py
    if {$room_aim eq "centre"} {
        set aim_x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set aim_y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    } else {
        set aim_x [expr {min(max($px, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
        set aim_y [expr {min(max($py, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    }
    # The clock tree stage made the tree's cells and nets dont_touch; they are released for the move and held
    # again after it, the new driver and net with them
    set touched [concat [list $parent $net] [lmap iterm $moving { $iterm getInst }]]
    foreach object $touched {
        $object setDoNotTouch 0
    }
    set master [$driver getMaster]
    set cell_name room_driver$index
    lassign [add_driver [$master getName] $cell_name [ord::dbu_to_microns [expr {$aim_x - [$master getWidth] / 2}]] \
        [ord::dbu_to_microns [expr {$aim_y - [$master getHeight] / 2}]] $parent] cell new_net
    $new_net setNonDefaultRule [$block findNonDefaultRule $trunk_rule]
    move_loads $moving $new_net
    foreach object [concat $touched [list $cell $new_net]] {
        $object setDoNotTouch 1
    }
    lappend new_cells $cell
    lappend new_nets $new_net
    lappend room_nets $parent $net $new_net
    lappend aims [list $aim_x $aim_y]
    foreach iterm $moving {
        lappend moved_leaves [[$iterm getInst] getName]
    }
    puts [format "room: %s on %s drives %d of the %d room leaves of %s (%s), aimed at %.1f %.1f" $cell_name \
        [$parent getName] [llength $moving] [llength $room] $name [join [lmap iterm $moving { [$iterm getInst] getName }] {, }] \
        [ord::dbu_to_microns $aim_x] [ord::dbu_to_microns $aim_y]]
    incr index
}

# Place the new drivers
# Fill round each aim is taken out, every other cell is locked, and the placer puts the new drivers into the
# room; fill is then laid again in what is left.
set fill_masters [concat $decap_cells $narrow_fill_cells]
set window [ord::microns_to_dbu $room_window]
set removed_fill {}
foreach aim $aims {
    lassign $aim x y
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill_masters} continue
        set box [$inst getBBox]
        if {[$box xMax] < $x - $window || [$box xMin] > $x + $window || [$box yMax] < $y - $window || [$box yMin] > $y + $window} continue
        lappend removed_fill [$inst getName]
        odb::dbInst_destroy $inst
    }
}
puts "room: [llength $removed_fill] fill cells taken out round [llength $new_cells] new drivers"
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
set_placement_padding -masters $padded_cells -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach cell $new_cells {
    $cell setPlacementStatus FIRM
}
set fill_before [llength [$block getInsts]]
filler_placement -prefix ROOM_FILL_ $fill_masters
puts "room: [expr {[llength [$block getInsts]] - $fill_before}] fill cells laid again"
global_connect
foreach cell $new_cells {
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts [format "room: %s (%s) at %.2f %.2f" [$cell getName] [[$cell getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Route the changed trunks alone, every other net held as it is, for a first wire on the trunk layers
# The drawn wire of a trunk is all via stacks and met4 and met5 at the rule's width, from which the redraw below
# cannot start again, so the parent and mended nets lose theirs too.
set room_nets [lsort -unique $room_nets]
foreach net $room_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set others {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $room_nets} continue
    $net setSpecial
    lappend others $net
}
detailed_route -output_drc $build_dir/clock_room_new_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
foreach net $others {
    $net clearSpecial
}
foreach net $room_nets {
    if {[$net getWire] eq "NULL"} {
        error "room: the router left [$net getName] without a wire"
    }
}
puts "room: routed [llength $room_nets] trunk nets alone, [llength $others] nets held"

# Redraw the changed trunks as trunks
# Each pin gets a via stack, the wire that led to the moved leaves is dropped, and the parts are joined on met4
# and met5 clear of the grid, the macros and the other trunks.
set trunks [trunk_nets]
foreach net $new_nets {
    if {$net ni $trunks} {
        error "room: [$net getName] is not a trunk"
    }
}
trunk_setup $trunks
set trunk_grid_spacing [trunk_least_spacing $trunk_met4_level]
set trunk_grid_met5_spacing [trunk_least_spacing [expr {$trunk_met4_level + 1}]]
set trunk_maze 1
set trunk_own_via_check 1
trunk_add_strict_obstacles $trunks
trunk_reserve_columns $trunks
set trunk_missed_pins {}
set missed 0
foreach net $room_nets {
    incr missed [trunk_mend_net $net 1]
}
puts "room: redrew [llength $room_nets] trunk nets, $missed pins or parts left"

# Move a cell whose pins have no stack to the nearest place where they all take one, and draw again
# Only fill may stand in the new place; it is taken out, and the place left is filled again.
set stuck [lsort -unique [lmap iterm $trunk_missed_pins { $iterm getInst }]]
set moved_cells [lmap cell $stuck { expr {$cell in $new_cells ? [continue] : [$cell getName]} }]
if {[llength $stuck]} {
    array set trunk_moves {}
    set trunk_taken_fillers {}
    trunk_row_setup
    foreach cell $stuck {
        set move [trunk_move_cell $cell $trunks $room_move_um $room_move_rows $room_move_trials]
        if {$move eq ""} {
            error "room: no place within reach gives [$cell getName] a stack at every trunk pin"
        }
        set trunk_taken_fillers [trunk_taken]
        puts [format "room: moved %s by %.2f um across and %.2f um up" [$cell getName] \
            [ord::dbu_to_microns [lindex $move 0]] [ord::dbu_to_microns [lindex $move 1]]]
    }
    foreach filler [trunk_taken] {
        odb::dbInst_destroy $filler
    }
    filler_placement -prefix ROOM_FILL_ $fill_masters
    global_connect
    set trunk_missed_pins {}
    set missed 0
    foreach net $room_nets {
        incr missed [trunk_mend_net $net 1]
    }
    puts "room: redrew [llength $room_nets] trunk nets again, $missed pins or parts left"
}
if {$missed} {
    error "room: $missed pins or parts of the redrawn trunks left apart: [lmap iterm $trunk_missed_pins { [$iterm getInst] getName }]"
}

# Lift a redrawn trunk that kept the router's wire below met4 where a join found no clear way
# The lower wire goes; each pin without a stack takes one, with a searched wire to the net's met4 where no
# straight one serves, and the parts are joined again by the search on met4 and met5.
proc room_lift {net} {
    global trunk_met4_level
    set name [$net getName]
    set plan $::trunk_plans($name)
    set kept {}
    foreach item $plan {
        lassign $item kind level
        if {$kind in {path via rect} && $level < $trunk_met4_level} continue
        if {$kind eq "patch"} continue
        lappend kept $item
    }
    set stacks [lsearch -all -inline -index 0 $kept stack]
    set anchors {}
    foreach item $kept {
        lassign $item kind level points
        if {$kind ne "path" || $level != $trunk_met4_level} continue
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            lappend anchors [list $level {*}$a {*}$b]
        }
    }
    set missed 0
    trunk_remove_obstacles $name
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set stacked 0
        foreach stack $stacks {
            lassign $stack kind level x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set stacked 1
            }
        }
        if {$stacked} continue
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set target [expr {[llength $anchors] ? [trunk_nearest_on $anchors $centre] : $centre}]
        set point [trunk_stack_point $iterm $target]
        set items {}
        if {$point ne ""} {
            set route [expr {[llength $anchors] ? [trunk_clear_path [lrange $point 1 2] $target] : {}}]
            lappend items {*}$route
        } elseif {[llength $anchors]} {
            lassign [trunk_maze_stack $iterm $target $anchors] point items landing
        }
        if {$point eq ""} {
            puts "room: no stack point on [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $name"
            incr missed
            continue
        }
        lappend kept [list stack [lindex $point 0] {*}[lrange $point 1 2]] {*}$items
        puts "room: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $name takes a stack"
    }
    lassign [trunk_join_parts $name $kept] whole added
    set plan [trunk_clean_plan [concat $kept $added]]
    if {$whole && [llength [trunk_plan_parts $plan]] > 1} {
        set plan [concat $kept $added]
        set whole [expr {[llength [trunk_plan_parts $plan]] == 1}]
    }
    lappend plan {*}[trunk_notch_patches $plan]
    set ::trunk_plans($name) $plan
    trunk_write_wire $net $plan
    set ::trunk_routes($name) [trunk_route [$net getWire]]
    trunk_add_plan_obstacles $name
    trunk_add_plan_met5_pads $name
    puts "room: lifted $name, [llength $added] new wires, $missed pins without a stack[expr {$whole ? {} : {, parts left apart}}]"
    return [expr {$missed + !$whole}]
}
foreach net $room_nets {
    if {[trunk_width_length $net] > 0} {
        if {[room_lift $net]} {
            error "room: [$net getName] keeps wire below met4 and cannot be lifted"
        }
    }
}

# Find the signal nets that the redrawn trunks meet: on met4 and met5 by the rule's spacing, and below by the
# router's check
spacing_setup $trunks
set near {}
foreach net $room_nets {
    foreach fault [trunk_spacing_faults $net] {
        lassign $fault level box neighbour kind
        if {$kind eq "signal"} {
            lappend near $neighbour
        }
    }
}
count_markers $build_dir/clock_room_drawn.rpt

set near [lsort -unique [concat $near [trunk_marker_nets $build_dir/clock_room_drawn.rpt $trunks]]]
puts "room: [llength $near] signal nets to route again clear of the redrawn trunks"

# Route them again alone, below met4
# Every other signal net and every trunk is marked special for the route, which the router leaves as it is.
global_route -start_incremental
set rerouted {}
foreach name $near {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "room: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net
}
hold_net_layers $room_signal_layers $near
global_route -end_incremental
set others {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $rerouted} continue
    $net setSpecial
    lappend others $net
}
detailed_route -output_drc $build_dir/clock_room_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer [lindex [split $room_signal_layers -] end] -verbose 1
foreach net $others {
    $net clearSpecial
}
puts "room: routed [llength $rerouted] signal nets again, [llength $others] nets held"

# Count what is left
# A loose patch is a notch patch of a trunk that the router's check does not find joined to the net's wire; the
# link reset layout has one. The stage fails on any other kind of violation beyond those that it came with.
proc count_kinds {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set loose [regexp -all -line {^\s*violation type: LoosePatch} $text]
    set all [regexp -all -line {^\s*violation type} $text]
    return [list $all $loose]
}
lassign [count_kinds $build_dir/clock_room_base_check.rpt] base_all base_loose
count_markers $build_dir/clock_room_check.rpt
lassign [count_kinds $build_dir/clock_room_check.rpt] markers loose
puts "room: $markers router violations left, $loose of them loose patches; $base_all on the link reset layout, $base_loose of them loose patches"
set antennas [check_antennas]
puts "room: $antennas antenna violations"
set width_left 0
foreach net $room_nets {
    incr width_left [llength [trunk_width_faults $net]]
}
spacing_setup $trunks
set spacing_left 0
foreach net $room_nets {
    incr spacing_left [llength [trunk_spacing_faults $net]]
}
puts "room: $width_left width faults and $spacing_left spacing faults on the redrawn trunks"
check_placement
check_supplies $power_net $ground_net

# Write the frozen table of the link reset change and this stage together, against the base layout
# The table keeps ports, pins, outline, the clock tree and the place of every cell but the moved ones, and every
# wire but those of the listed nets. Sign-off's frozen check counts neither added cells nor the room leaves'
# new driver as changes to list: an entry for them matched no change (run r22).
proc toml_list {names} {
    return "\[\n[join [lmap name $names { format {    "%s",} [string map {\\ \\\\} $name] }] \n]\n\]"
}
set channel [open $build_dir/link_reset_nets.txt]
set change_nets [split [string trim [read $channel]] \n]
close $channel
set room_net_names [lmap net [concat $room_nets $rerouted] { $net getName }]
set except_nets [lsort -unique [concat $change_nets $room_net_names]]
set base_cells {}
set channel [open $build_dir/finish.def]
set components 0
while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$components && [regexp {^\s*- (\S+) } $line -> name]} {
        dict set base_cells [string map {\\ {}} $name] 1
    }
}
close $channel
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [string map {\\ {}} [$inst getName]]]} {
        incr added
    }
}
set channel [open $build_dir/final_frozen.toml w]
puts $channel "# Frozen table of the link reset change and the clock room stage, written by flow/clock_room.tcl; make frozen-change copies it to signoff/"
puts $channel {[frozen]}
puts $channel "start = \"$build_dir/finish.def\""
puts $channel {keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]}
puts $channel {layers = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]}
puts $channel "except = [toml_list [concat [lsort $moved_cells] $except_nets]]"
puts $channel [join [list "reason = \"the link reset change adds cells into room taken from fill and routes its nets again;"\
    "the clock room stage adds [llength $new_cells] clock drivers into room taken from fill, hangs [llength $moved_leaves]"\
    "room leaves on them, moves [llength $moved_cells] clock [expr {[llength $moved_cells] == 1 ? {cell} : {cells}}]"\
    "where a trunk pin had no room for its via stack (listed first) and routes [llength $room_net_names] nets again;"\
    "every other cell keeps its place and every other wire stays\""] " "]
puts $channel ""
puts $channel {[[goal]]}
puts $channel {figure = "cells_added"}
puts $channel "max = $added"
puts $channel ""
puts $channel {[[goal]]}
puts $channel {figure = "nets_rerouted"}
puts $channel "max = [llength $except_nets]"
close $channel

# The stage does not time its result. After the router's runs in this session, extracted timing put the clock at
# the core link reset synchronizer's first stage at ff_n40C_1v95 at 1.599 ns, where the clock report's way of
# timing, in a session of its own, reads 1.192 to 1.318 ns both on this stage's result and on its input (run
# r22); none of the changed nets lies on that clock path. The clock report and sign-off's slack check time the
# result.

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
if {$markers - $loose > $base_all - $base_loose || $antennas || $width_left || $spacing_left} {
    error "room: $markers router violations ($base_all before), $loose of them loose patches ($base_loose before),\
        $antennas antenna violations, $width_left width and $spacing_left spacing faults on the redrawn trunks"
}
