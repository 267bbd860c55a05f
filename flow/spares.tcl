# Spare cell groups

# Return 1 for a spare cell
proc is_spare {inst} {
    return [string match $::spare_prefix* [$inst getName]]
}

# Return the logic cells: every standard cell but spares, ties, taps, fill and decap
proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_spare $inst]} continue
        if {[regexp {__(conb|tapvpwrvgnd|fill|decap)_[0-9]+$} [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
}

# Return the centre of an instance as {x y} in dbu
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the centres of the signal port pins, inside the core, where the port buffers will stand
proc port_points {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set points {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} continue
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}] \
                [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]]
        }
    }
    return $points
}

# Return the Manhattan distance from a point to the nearest of some places
proc nearest_distance {point places} {
    lassign $point x y
    set best ""
    foreach place $places {
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Return the group places by the tile rule: the centroid of the logic cells of every tile that holds enough
proc tile_places {points tile least} {
    set core [[ord::get_db_block] getCoreArea]
    set tiles [dict create]
    foreach point $points {
        lassign $point x y
        dict lappend tiles [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]] $point
    }
    set places {}
    foreach key [lsort [dict keys $tiles]] {
        set members [dict get $tiles $key]
        if {[llength $members] < $least} continue
        lappend places [clear_of_macros {*}[centroid $members] $::spare_macro_halo]
    }
    return $places
}

proc centroid {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
        [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}$ys]] / [llength $ys])}]]
}

# Add places until every point lies within reach of one
# The farthest point left out seeds a cluster of the points left out within half the reach of it, and the
# cluster's centroid becomes a place, so that each round covers its seed. A place that falls on a macro moves to
# the macro's nearest edge before it counts.
proc cover_places {points places reach} {
    while 1 {
        set outside {}
        foreach point $points {
            set distance [nearest_distance $point $places]
            if {$distance eq ""} {
                set distance inf
            }
            if {$distance > $reach} {
                lappend outside [list $distance {*}$point]
            }
        }
        if {![llength $outside]} {
            return $places
        }
        lassign [lindex [lsort -real -decreasing -index 0 $outside] 0] -> seed_x seed_y
        set cluster {}
        foreach entry $outside {
            lassign $entry -> x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2} {
                lappend cluster [list $x $y]
            }
        }
        set place [clear_of_macros {*}[centroid $cluster] $::spare_macro_halo]
        if {[nearest_distance [list $seed_x $seed_y] [list $place]] > $reach} {
            set place [list $seed_x $seed_y]
        }
        lappend places $place
    }
}

# Create one group at a place, its cells in a block a few rows high, tied through its own conb_1
proc create_spare_group {name x y mix row_width} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set low [odb::dbNet_create $block ${name}_lo]
    set high [odb::dbNet_create $block ${name}_hi]
    set cells {}
    set left [expr {$x - $row_width / 2}]
    set cursor $left
    set row_y [expr {$y - $row_height}]
    foreach {kind master_name count} $mix {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name for the spare groups"
        }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_$kind$index]
            if {$cursor + [$master getWidth] > $left + $row_width} {
                set cursor $left
                incr row_y $row_height
            }
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [$master getWidth]}]
            lappend cells $inst
        }
    }
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$pin eq "LO"} {
                    $iterm connect $low
                } elseif {$pin eq "HI"} {
                    $iterm connect $high
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {$pin eq "RESET_B" ? $high : $low}]
            }
        }
    }
    return [list $cells [list $low $high]]
}

# Insert the spare groups by the tile rule and the reach rule, and keep their ties whole
# Spare gates, the tie cells and the tie nets are dont_touch, so that repair neither sizes the gates nor splits
# a group's ties into one tie cell for each input. Spare flip-flops are left free, because the tree builder
# stops on a dont_touch flip-flop.
proc insert_spare_groups {} {
    global spare_prefix spare_tile spare_tile_least spare_reach spare_reach_margin spare_mix spare_row_width
    if {!$::spare_groups} {
        puts "place: spare groups left out by the settings"
        return {}
    }
    set cells [logic_cells]
    set points [lmap inst $cells { inst_centre $inst }]
    set ::spare_macro_halo [ord::microns_to_dbu 4.0]
    set places [tile_places $points [ord::microns_to_dbu $spare_tile] $spare_tile_least]
    set tiled [llength $places]
    set reach [ord::microns_to_dbu [expr {$spare_reach - $spare_reach_margin}]]
    set places [cover_places [concat $points [port_points]] $places $reach]
    set spares {}
    set ties {}
    set index 0
    foreach place $places {
        lassign $place x y
        lassign [create_spare_group [format "%sg%03d" $spare_prefix $index] $x $y $spare_mix \
            [ord::microns_to_dbu $spare_row_width]] group nets
        lappend spares {*}$group
        lappend ties {*}$nets
        incr index
    }
    set gates [lmap inst $spares { if {[$inst findITerm CLK] ne "NULL"} continue; sta::db_to_sta_inst $inst }]
    set_dont_touch $gates
    set_dont_touch [lmap net $ties { sta::db_to_sta_net $net }]
    global_connect
    puts "place: $index spare groups, $tiled by the tile rule and [expr {$index - $tiled}] by the reach rule,\
        [llength $spares] cells, [format %.0f [spare_area $spares]] um2, around [llength $cells] logic cells"
    return $spares
}

proc spare_area {spares} {
    set area 0.0
    foreach inst $spares {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Fix the spare cells where legalization put them
proc fix_spares {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_spare $inst]} continue
        $inst setPlacementStatus FIRM
        incr count
    }
    puts "place: $count spare cells fixed"
}

# Return the spare groups as a dictionary of group names and their cells
proc spare_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${::spare_prefix}(g\[0-9\]+)_" [$inst getName] -> group]} {
            dict lappend groups $group $inst
        }
    }
    return $groups
}

# Hang one stand-in flip-flop for each spare flip-flop on a clock net, so that the tree builder leaves room on a
# leaf near every group for the spare flip-flops' clocks
# A group's stand-ins stand together at its first flip-flop, so that a group far from any register gets one leaf
# of its own, not one for each stand-in. They are removed once the tree is built. The spare flip-flops stay tied.
# Only a group with no register clock pin on the net within reach_um gets stand-ins, or every group where reach_um
# is 0: the leaves that the builder gives the registers beside a group kept room for two more flip-flops without
# them (layout y of run r17), and leaves added beside groups after the tree is built unbalanced it.
proc add_leaf_room {net reach_um} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::spare_room_cell]
    set reach [ord::microns_to_dbu $reach_um]
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![is_spare [$iterm getInst]]} {
            lappend registers [iterm_centre $iterm]
        }
    }
    set stand_ins {}
    set covered 0
    dict for {group cells} [spare_groups] {
        set flops [lmap inst $cells { expr {[$inst findITerm CLK] eq "NULL" ? [continue] : $inst} }]
        if {$reach > 0 && [nearest_distance [iterm_centre [[lindex $flops 0] findITerm CLK]] $registers] <= $reach} {
            incr covered
            continue
        }
        set place [[lindex $flops 0] getLocation]
        foreach flop $flops {
            set stand_in [odb::dbInst_create $block $master room_${group}_[llength $stand_ins]]
            $stand_in setLocation {*}$place
            $stand_in setPlacementStatus PLACED
            [$stand_in findITerm CLK] connect $net
            lappend stand_ins $stand_in
        }
    }
    global_connect
    puts "cts: [llength $stand_ins] stand-in flip-flops hold room on the leaves near [expr {[dict size [spare_groups]] - $covered}] spare groups; $covered groups have a register within $reach_um um"
    return $stand_ins
}

proc remove_leaf_room {stand_ins} {
    foreach inst $stand_ins {
        odb::dbInst_destroy $inst
    }
    puts "cts: [llength $stand_ins] stand-in flip-flops removed"
}

# Return the clk leaves: nets of the tree below the root, not below a clock gate, whose loads are all clock pins
# of flip-flops, or none; the SRAM port leaves, which the flow names *_clock_leaf*, aside
proc clk_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set next {}
        set sinks 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match *dlclkp* [$master getName]]} {
                set sinks 0
            } elseif {[is_repeater $master]} {
                set sinks 0
                lappend next [[[$iterm getInst] findITerm [expr {[[$iterm getInst] findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            }
        }
        set driver [net_driver $net]
        if {$sinks && $driver ne "NULL" && ![string match *_clock_leaf* [$driver getName]]} {
            lappend leaves $net
        }
        lappend nets {*}[lmap item $next { expr {$item eq "NULL" ? [continue] : $item} }]
    }
    return $leaves
}

# Give each spare group without a clk leaf pin within reach a leaf of its own beside it, on the parent of the
# nearest leaf
# The stand-ins leave room on the leaf that the builder gave them, but that leaf can stand past the reach, where
# the stand-ins shared a cluster with registers or another group further off.
proc add_spare_leaves {root cell reach_um} {
    set reach [ord::microns_to_dbu $reach_um]
    set leaves [clk_leaves $root]
    set points {}
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            lappend points [list {*}[iterm_centre $iterm] $net]
        }
    }
    set added 0
    dict for {group cells} [spare_groups] {
        set flop [lindex [lmap inst $cells { expr {[$inst findITerm CLK] eq "NULL" ? [continue] : $inst} }] 0]
        lassign [iterm_centre [$flop findITerm CLK]] x y
        set best ""
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance [lindex $point 2]]
            }
        }
        if {$best ne "" && [lindex $best 0] <= $reach} continue
        set parent [[[net_driver [lindex $best 1]] findITerm A] getNet]
        lassign [add_driver $cell room_leaf_$group [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $parent] leaf net
        lappend points [list {*}[iterm_centre [$leaf findITerm X]] $net]
        puts "cts: $group had its nearest clk leaf pin [format %.0f [ord::dbu_to_microns [lindex $best 0]]] um away, and gets [$leaf getName] on [$parent getName]"
        incr added
    }
    global_connect
    puts "cts: [llength $leaves] clk leaves, $added added beside spare groups"
}
