# Clock trunk spacing

# Return the shapes of a wire on met4 and met5, as {level x1 y1 x2 y2} in dbu
# A segment's shape includes its end extensions, and a via gives the pads that it has on those layers.
proc trunk_upper_boxes {wire} {
    global trunk_met4_level
    set tech [ord::get_db_tech]
    set boxes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set x [$point getX]
                set y [$point getY]
                foreach box [[$shape getTechVia] getBoxes] {
                    set level [[$box getTechLayer] getRoutingLevel]
                    if {$level < $trunk_met4_level} continue
                    lappend boxes [list $level [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
                if {$level < $trunk_met4_level} continue
                lappend boxes [list $level [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

# Add a shape of another net to the spacing bins
proc spacing_add {level box owner kind} {
    global spacing_bins
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / 20000}]} {$i <= $x2 / 20000} {incr i} {
        for {set j [expr {$y1 / 20000}]} {$j <= $y2 / 20000} {incr j} {
            lappend spacing_bins($level,$i,$j) [list $x1 $y1 $x2 $y2 $owner $kind]
        }
    }
}

# Return a box of a macro's master in the design's frame
proc macro_box {inst box} {
    set master [$inst getMaster]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {[$inst getOrient] in {MY R180}} {
        lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
    }
    if {[$inst getOrient] in {MX R180}} {
        lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
    }
    lassign [$inst getLocation] x y
    return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# Sort every shape on met4 and met5 into bins of 20 um: signal and trunk wires, the grid and the macros
proc spacing_setup {trunks} {
    global spacing_bins trunk_met4_level
    array unset spacing_bins
    set block [ord::get_db_block]
    set names [lmap net $trunks { $net getName }]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia]} {
                        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                        set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
                    } else {
                        set levels [list [[$sbox getTechLayer] getRoutingLevel]]
                    }
                    foreach level $levels {
                        if {$level >= $trunk_met4_level} {
                            spacing_add $level [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] [$net getName] grid
                        }
                    }
                }
            }
            continue
        }
        if {[$net getWire] eq "NULL"} continue
        set kind [expr {[$net getName] in $names ? "trunk" : "signal"}]
        foreach box [trunk_upper_boxes [$net getWire]] {
            spacing_add [lindex $box 0] [lrange $box 1 4] [$net getName] $kind
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq "NULL"} continue
                    set level [[$box getTechLayer] getRoutingLevel]
                    if {$level < $trunk_met4_level} continue
                    set owner [expr {[$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : [$inst getName]}]
                    spacing_add $level [macro_box $inst $box] $owner "macro pin"
                }
            }
        }
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq "NULL"} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $trunk_met4_level} continue
            spacing_add $level [macro_box $inst $box] [$inst getName] obstruction
        }
    }
}

# Return the least spacing that a trunk keeps on a level, in dbu
proc trunk_least_spacing {level} {
    global trunk_spacing_factor
    return [expr {int($trunk_spacing_factor * [[[ord::get_db_tech] findRoutingLayer $level] getSpacing])}]
}

# Return the gap between two boxes, 0 where they touch or overlap
proc box_gap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {max(0, max($ax1, $bx1) - min($ax2, $bx2))}]
    set dy [expr {max(0, max($ay1, $by1) - min($ay2, $by2))}]
    return [expr {hypot($dx, $dy)}]
}

# Return the shapes of other nets that come nearer to a trunk net than its spacing
# Each fault is {level box neighbour kind neighbour_box gap}, with gap in dbu.
proc trunk_spacing_faults {net} {
    global spacing_bins
    set name [$net getName]
    set faults {}
    if {[$net getWire] eq "NULL"} {
        return {}
    }
    foreach shape [trunk_upper_boxes [$net getWire]] {
        set box [lrange $shape 1 4]
        set level [lindex $shape 0]
        set least [trunk_least_spacing $level]
        lassign $box x1 y1 x2 y2
        set seen {}
        for {set i [expr {($x1 - $least) / 20000}]} {$i <= ($x2 + $least) / 20000} {incr i} {
            for {set j [expr {($y1 - $least) / 20000}]} {$j <= ($y2 + $least) / 20000} {incr j} {
                if {![info exists spacing_bins($level,$i,$j)]} continue
                foreach other $spacing_bins($level,$i,$j) {
                    lassign $other ox1 oy1 ox2 oy2 owner kind
                    if {$owner eq $name} continue
                    set gap [box_gap $box [list $ox1 $oy1 $ox2 $oy2]]
                    if {$gap >= $least} continue
                    set key [list $owner $ox1 $oy1 $ox2 $oy2]
                    if {$key in $seen} continue
                    lappend seen $key
                    lappend faults [list $level $box $owner $kind [list $ox1 $oy1 $ox2 $oy2] $gap]
                }
            }
        }
    }
    return $faults
}

# Add the pads of every trunk's own vias on met4 and met5, and the macros' pins and obstructions, to the drawing bins
# trunk_setup leaves both out, and a trunk redrawn against them alone can then come too near a via or draw
# met4 over a macro.
proc trunk_add_strict_obstacles {trunks} {
    global trunk_met1_level trunk_met4_level
    foreach net $trunks {
        set name [$net getName]
        if {![info exists ::trunk_routes($name)]} continue
        foreach via [lindex $::trunk_routes($name) 1] {
            lassign $via object x y level
            foreach box [$object getBoxes] {
                set box_level [[$box getTechLayer] getRoutingLevel]
                if {$box_level < $trunk_met4_level} continue
                trunk_add_obstacle $box_level [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $name
            }
        }
    }
    # Keep room round the macros' clock pins, whose leaf nets reach them by the router after the trunks
    # A trunk drawn 0.3 um from the delay buffer's clk0 pin left its leaf no way in.
    set room [ord::microns_to_dbu $::trunk_macro_pin_room]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach mterm [[$inst getMaster] getMTerms] {
            set iterm [$inst findITerm [$mterm getName]]
            set clock [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"}]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getRoutingLevel] < $trunk_met1_level} continue
                    set level [[$box getTechLayer] getRoutingLevel]
                    trunk_add_obstacle $level [macro_box $inst $box] grid
                    if {$clock} {
                        lassign [macro_box $inst $box] x1 y1 x2 y2
                        foreach room_level [list $level $trunk_met4_level] {
                            trunk_add_obstacle $room_level [list [expr {$x1 - $room}] [expr {$y1 - $room}] [expr {$x2 + $room}] [expr {$y2 + $room}]] grid
                        }
                    }
                }
            }
        }
        foreach box [[$inst getMaster] getObstructions] {
            if {[$box getTechLayer] eq "NULL"} continue
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level < $trunk_met1_level} continue
            trunk_add_obstacle $level [macro_box $inst $box] grid
        }
    }
}

# Return 1 if a via4 at a point would come too near another via4 cut of the net being drawn
# The drawing bins hold no cuts and skip the net's own shapes, and two cuts 0.9 um apart break the cut spacing.
proc trunk_via_crowded {x y} {
    global trunk_met4_level
    set name $::trunk_current_net
    set points {}
    if {[info exists ::trunk_routes($name)]} {
        foreach via [lindex $::trunk_routes($name) 1] {
            lassign $via object vx vy level
            if {$level == $trunk_met4_level} {
                lappend points [list $vx $vy]
            }
        }
    }
    set items [expr {[info exists ::trunk_plans($name)] ? $::trunk_plans($name) : {}}]
    if {[info exists ::trunk_pending_items]} {
        lappend items {*}$::trunk_pending_items
    }
    foreach item $items {
        lassign $item kind level vx vy
        if {$kind eq "via" && $level == $trunk_met4_level} {
            lappend points [list $vx $vy]
        }
    }
    foreach point $points {
        lassign $point vx vy
        if {($vx != $x || $vy != $y) && abs($vx - $x) < 1600 && abs($vy - $y) < 1600} {
            return 1
        }
    }
    return 0
}

# Add a route's met4 and met5 wire and via pads to the drawing bins
proc trunk_add_route_obstacles {name} {
    global trunk_met4_level trunk_rule_object
    set tech [ord::get_db_tech]
    lassign $::trunk_routes($name) segments vias
    foreach segment $segments {
        lassign $segment level x1 y1 x2 y2
        if {$level < $trunk_met4_level} continue
        set half [expr {[[$trunk_rule_object getLayerRule [$tech findRoutingLayer $level]] getWidth] / 2}]
        trunk_add_obstacle $level [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]] $name
    }
    foreach via $vias {
        lassign $via object x y level
        foreach box [$object getBoxes] {
            set box_level [[$box getTechLayer] getRoutingLevel]
            if {$box_level < $trunk_met4_level} continue
            trunk_add_obstacle $box_level [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $name
        }
    }
}

# Add a plan's via pads on met5 to the drawing bins
proc trunk_add_plan_met5_pads {name} {
    global trunk_met4_level
    set tech [ord::get_db_tech]
    foreach item $::trunk_plans($name) {
        lassign $item kind level x y via_name
        if {$kind ne "via" || $level != $trunk_met4_level} continue
        foreach box [[$tech findVia $via_name] getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] != $level + 1} continue
            trunk_add_obstacle [expr {$level + 1}] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $name
        }
    }
}

# Return the width faults of a trunk wire: any wire below met4, and wire under the rule's width on met4 and met5
proc trunk_width_faults {net} {
    global trunk_met4_level trunk_rule_object
    set tech [ord::get_db_tech]
    set faults {}
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape kind layer_name width length
        if {$kind ne "segment" || $length == 0} continue
        set layer [$tech findLayer $layer_name]
        if {[$layer getRoutingLevel] < $trunk_met4_level} {
            lappend faults [list below $layer_name $length]
        } elseif {$width < [[$trunk_rule_object getLayerRule $layer] getWidth]} {
            lappend faults [list narrow $layer_name $length]
        }
    }
    return $faults
}

# Return the length of a trunk wire's width faults, in dbu
proc trunk_width_length {net} {
    set length 0
    foreach fault [trunk_width_faults $net] {
        incr length [lindex $fault 2]
    }
    return $length
}

# Return the length of a plan's wire below met4, in dbu
proc trunk_plan_lower_length {plan} {
    global trunk_met4_level
    set length 0
    foreach item $plan {
        lassign $item kind level points
        if {$kind ne "path" || $level >= $trunk_met4_level} continue
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            incr length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        }
    }
    return $length
}

# Return the upper segments and vias of a route that come nearer than the rule's spacing to the grid, a macro
# or another trunk, as {segments vias}
proc trunk_blocked_parts {name} {
    global trunk_met4_level trunk_rule_object
    set tech [ord::get_db_tech]
    set ::trunk_current_net $name
    lassign $::trunk_routes($name) segments vias
    set blocked_segments {}
    foreach segment $segments {
        lassign $segment level x1 y1 x2 y2
        if {$level < $trunk_met4_level} continue
        set rule [$trunk_rule_object getLayerRule [$tech findRoutingLayer $level]]
        set half [expr {[$rule getWidth] / 2}]
        set box [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
        if {[trunk_box_blocked $level $box [$rule getSpacing]]} {
            lappend blocked_segments $segment
        }
    }
    set blocked_vias {}
    foreach via $vias {
        lassign $via object x y level
        if {$level < $trunk_met4_level} continue
        foreach box [$object getBoxes] {
            set box_level [[$box getTechLayer] getRoutingLevel]
            if {$box_level < $trunk_met4_level} continue
            set spacing [[$trunk_rule_object getLayerRule [$tech findRoutingLayer $box_level]] getSpacing]
            if {[trunk_box_blocked $box_level [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $spacing]} {
                lappend blocked_vias $via
                break
            }
        }
    }
    return [list $blocked_segments $blocked_vias]
}

# Return the parts of a plan that metal joins, each as a list of its nodes {level x y}
proc trunk_plan_parts {plan} {
    global trunk_met4_level
    array set parent {}
    set segments {}
    foreach item $plan {
        lassign $item kind level
        switch $kind {
            path {
                set points [lindex $item 2]
                foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
                    trunk_union "$level $a" "$level $b"
                    lappend segments [list $level {*}$a {*}$b]
                }
                if {[llength $points] == 1} {
                    trunk_union "$level [lindex $points 0]" "$level [lindex $points 0]"
                }
            }
            via {
                lassign $item kind level x y
                trunk_union "$level $x $y" "[expr {$level + 1}] $x $y"
            }
            stack {
                lassign $item kind level x y
                for {set stack_level $level} {$stack_level < $trunk_met4_level} {incr stack_level} {
                    trunk_union "$stack_level $x $y" "[expr {$stack_level + 1}] $x $y"
                }
            }
        }
    }
    foreach node [array names parent] {
        lassign $node level x y
        foreach segment $segments {
            lassign $segment segment_level x1 y1 x2 y2
            if {$segment_level == $level && $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                trunk_union $node "$segment_level $x1 $y1"
            }
        }
    }
    array set parts {}
    foreach node [array names parent] {
        lappend parts([trunk_find $node]) $node
    }
    return [lmap root [array names parts] { set parts($root) }]
}

# Return the met4 segments of a plan's part, as {level x1 y1 x2 y2}
proc trunk_part_segments {plan nodes} {
    global trunk_met4_level
    set segments {}
    foreach item $plan {
        lassign $item kind level
        if {$kind ne "path" || $level != $trunk_met4_level} continue
        set points [lindex $item 2]
        if {"$level [lindex $points 0]" ni $nodes} continue
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            lappend segments [list $level {*}$a {*}$b]
        }
    }
    return $segments
}

# Join the parts of a plan by met4 or met5 wires clear of the grid and other trunks, and return the wires
# Pairs are tried nearest first: a node of one part against the nearest point on the other's met4.
proc trunk_join_parts {name plan} {
    global trunk_met4_level
    set added {}
    set parts [trunk_plan_parts $plan]
    while {[llength $parts] > 1} {
        # The vias of the plan and of the wires added so far count in the check of new vias against the net's own
        set ::trunk_pending_items [concat $plan $added]
        set pairs {}
        foreach part $parts {
            set own [lsearch -all -inline -index 0 $part $trunk_met4_level]
            foreach other $parts {
                if {$other eq $part} continue
                set targets [trunk_part_segments [concat $plan $added] $other]
                foreach node [lsearch -all -inline -index 0 $other $trunk_met4_level] {
                    lappend targets [list $trunk_met4_level {*}[lrange $node 1 2] {*}[lrange $node 1 2]]
                }
                foreach node $own {
                    set a [lrange $node 1 2]
                    set b [trunk_nearest_on $targets $a]
                    if {$b eq ""} continue
                    lappend pairs [list [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}] $a $b]
                }
            }
        }
        set joined 0
        set sorted [lsort -integer -index 0 -unique $pairs]
        foreach pair [lrange $sorted 0 40] {
            lassign $pair distance a b
            set route [trunk_clear_path $a $b]
            if {$route eq ""} continue
            lappend added {*}$route
            set joined 1
            break
        }

        # Search for a wire from the nearest nodes where no corner or offset serves
        foreach pair [lrange $sorted 0 5] {
            if {$joined} break
            lassign $pair distance a b
            lassign [trunk_maze_path $a [list [list $trunk_met4_level {*}$b {*}$b]]] route landing
            if {$route eq ""} continue
            lappend added {*}$route
            set joined 1
        }
        # Search wider and longer from the nearest pairs, which a crowded cluster of clock cells can need
        foreach pair [lrange $sorted 0 3] {
            if {$joined} break
            lassign $pair distance a b
            lassign [trunk_maze_path $a [list [list $trunk_met4_level {*}$b {*}$b]] 30000 400000] route landing
            if {$route ne ""} {
                lappend added {*}$route
                set joined 1
            }
        }
        if {!$joined} {
            puts "trunk_eco: no clear wire joins the [llength $parts] parts of $name"
            set ::trunk_pending_items {}
            return [list 0 $added]
        }
        set parts [trunk_plan_parts [concat $plan $added]]
    }
    set ::trunk_pending_items {}
    return [list 1 $added]
}

# Split every path of a plan where another item of the plan ends inside one of its segments
proc trunk_split_paths {plan} {
    global trunk_met4_level
    set ends {}
    foreach item $plan {
        lassign $item kind level
        switch $kind {
            path {
                foreach point [list [lindex $item 2 0] [lindex $item 2 end]] {
                    lappend ends [list $level {*}$point]
                }
            }
            via {
                lassign $item kind level x y
                lappend ends [list $level $x $y] [list [expr {$level + 1}] $x $y]
            }
            stack {
                lassign $item kind level x y
                lappend ends [list $trunk_met4_level $x $y]
            }
        }
    }
    set split {}
    foreach item $plan {
        lassign $item kind level
        if {$kind ne "path"} {
            lappend split $item
            continue
        }
        foreach a [lrange [lindex $item 2] 0 end-1] b [lrange [lindex $item 2] 1 end] {
            lassign $a x1 y1
            lassign $b x2 y2
            set cuts {}
            foreach end $ends {
                lassign $end end_level x y
                if {$end_level != $level || [list $x $y] eq $a || [list $x $y] eq $b} continue
                if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                    lappend cuts [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
                }
            }
            set last $a
            foreach cut [lsort -unique -integer -index 0 $cuts] {
                lappend split [list path $level [list $last [lrange $cut 1 2]]]
                set last [lrange $cut 1 2]
            }
            if {$last ne $b} {
                lappend split [list path $level [list $last $b]]
            }
        }
    }
    return $split
}

# Redraw one trunk net without the upper wire that comes too near the grid, a macro or another trunk
# The redraw gives each pin its stack, and the parts that the dropped wire leaves apart are joined again.
# Returns the count of pins left without a stack, or of parts left apart. A net on a moved cell is always redrawn.
proc trunk_mend_net {net {moved 0}} {
    global trunk_met4_level
    set name [$net getName]
    set ::trunk_current_net $name
    set width_before [trunk_width_length $net]
    set original_plan [expr {[info exists ::trunk_plans($name)] ? $::trunk_plans($name) : {}}]
    set original_route $::trunk_routes($name)
    trunk_remove_obstacles $name
    lassign $::trunk_routes($name) segments vias
    lassign [trunk_blocked_parts $name] blocked_segments blocked_vias
    set kept_segments [lmap segment $segments { expr {$segment in $blocked_segments ? [continue] : $segment} }]
    set kept_vias [lmap via $vias { expr {$via in $blocked_vias ? [continue] : $via} }]
    set ::trunk_routes($name) [list $kept_segments $kept_vias]
    rename trunk_write_wire trunk_write_wire_later
    proc trunk_write_wire {net plan} {}
    set missed [trunk_redraw $net]
    rename trunk_write_wire {}
    rename trunk_write_wire_later trunk_write_wire

    # Join the parts again, and write the net at the rule's widths
    set plan [lsearch -all -inline -not -index 0 $::trunk_plans($name) patch]
    lassign [trunk_join_parts $name $plan] whole added
    set joined [concat $plan $added]
    set plan [trunk_clean_plan $joined]
    # The clean-up must not part what the joins made whole; where it does, the plan stays as joined
    if {$whole && [llength [trunk_plan_parts $plan]] > 1} {
        puts "trunk_eco: $name kept as joined, since the clean-up parted it"
        set plan $joined
        set whole [expr {[llength [trunk_plan_parts $plan]] == 1}]
    }
    lappend plan {*}[trunk_notch_patches $plan]

    # Keep the net as it was where the redraw mends no spacing and leaves as much wire below met4
    if {!$moved && ![llength $blocked_segments] && ![llength $blocked_vias] && [trunk_plan_lower_length $plan] >= $width_before} {
        if {[llength $original_plan]} {
            set ::trunk_plans($name) $original_plan
        } else {
            unset ::trunk_plans($name)
        }
        set ::trunk_routes($name) $original_route
        trunk_add_route_obstacles $name
        puts "trunk_eco: $name kept as it was, $missed pins without a stack"
        return $missed
    }
    set ::trunk_plans($name) $plan
    trunk_write_wire $net $plan
    if {[$net getWire] ne "NULL"} {
        set ::trunk_routes($name) [trunk_route [$net getWire]]
    }
    trunk_add_plan_obstacles $name
    trunk_add_plan_met5_pads $name
    puts "trunk_eco: $name dropped [llength $blocked_segments] segments and [llength $blocked_vias] vias,\
        [llength $added] new wires, $missed pins without a stack[expr {$whole ? {} : {, parts left apart}}]"
    return [expr {$missed + !$whole}]
}

# Return the cheapest wire on met4 and met5 from a source point to the nearest of the target segments
# The search runs on a grid of half the met4 pitch around the source, where a node is free if a square of the
# rule's width keeps the rule's spacing from the grid, the macros and other trunks. Horizontal met4, bends and
# vias cost extra, so that the wire keeps to few straight runs. Returns {items landing} or nothing.
proc trunk_maze_path {source targets {margin 15000} {budget 60000}} {
    global trunk_met4_level trunk_rule_object trunk_bridge_via
    set tech [ord::get_db_tech]
    set step 460
    set met4 $trunk_met4_level
    set met5 [expr {$met4 + 1}]
    set rule4 [$trunk_rule_object getLayerRule [$tech findRoutingLayer $met4]]
    set rule5 [$trunk_rule_object getLayerRule [$tech findRoutingLayer $met5]]
    set half4 [expr {[$rule4 getWidth] / 2}]
    set half5 [expr {[$rule5 getWidth] / 2}]
    set space4 [$rule4 getSpacing]
    set space5 [$rule5 getSpacing]
    lassign $source sx sy
    if {[trunk_box_blocked $met4 [list [expr {$sx - $half4}] [expr {$sy - $half4}] [expr {$sx + $half4}] [expr {$sy + $half4}]] $space4]} {
        return {}
    }
    set nearest [trunk_nearest_on $targets $source]
    if {$nearest eq ""} {
        return {}
    }
    lassign $nearest nx ny
    set imin [expr {(min($sx, $nx) - $margin - $sx) / $step}]
    set imax [expr {(max($sx, $nx) + $margin - $sx) / $step}]
    set jmin [expr {(min($sy, $ny) - $margin - $sy) / $step}]
    set jmax [expr {(max($sy, $ny) + $margin - $sy) / $step}]
    set near_targets {}
    foreach target $targets {
        lassign $target level x1 y1 x2 y2
        if {max($x1, $x2) < $sx + $imin * $step || min($x1, $x2) > $sx + $imax * $step \
            || max($y1, $y2) < $sy + $jmin * $step || min($y1, $y2) > $sy + $jmax * $step} continue
        lappend near_targets $target
    }

    # Search by cost buckets
    array set best {}
    array set from {}
    array set free {}
    array set buckets {}
    set start [list 0 0 $met4 none]
    set best($start) 0
    set from($start) ""
    lappend buckets(0) $start
    set cost 0
    set top 0
    set expanded 0
    set found ""
    while {$found eq "" && $cost <= $top && $expanded < $budget} {
        if {![info exists buckets($cost)]} {
            incr cost
            continue
        }
        set states $buckets($cost)
        unset buckets($cost)
        foreach state $states {
            if {$best($state) < $cost} continue
            incr expanded
            lassign $state i j level direction
            set x [expr {$sx + $i * $step}]
            set y [expr {$sy + $j * $step}]
            if {$level == $met4 && [info exists free(4,$i,$j)] || $state eq $start} {
                set point [trunk_nearest_on $near_targets [list $x $y]]
                if {$point ne "" && abs([lindex $point 0] - $x) < $step && abs([lindex $point 1] - $y) < $step} {
                    set found $state
                    set landing $point
                    break
                }
            }
            set moves {}
            if {$level == $met4} {
                lappend moves [list $i [expr {$j + 1}] $met4 north 1] [list $i [expr {$j - 1}] $met4 south 1] \
                    [list [expr {$i + 1}] $j $met4 east 2] [list [expr {$i - 1}] $j $met4 west 2] [list $i $j $met5 up 8]
            } else {
                lappend moves [list [expr {$i + 1}] $j $met5 east 1] [list [expr {$i - 1}] $j $met5 west 1] [list $i $j $met4 down 8]
            }
            foreach move $moves {
                lassign $move ni nj nlevel ndirection price
                if {$ni < $imin || $ni > $imax || $nj < $jmin || $nj > $jmax} continue
                set nx [expr {$sx + $ni * $step}]
                set ny [expr {$sy + $nj * $step}]
                foreach {key box spacing} [list \
                    4,$ni,$nj [list [expr {$nx - $half4}] [expr {$ny - $half4}] [expr {$nx + $half4}] [expr {$ny + $half4}]] $space4 \
                    5,$ni,$nj [list [expr {$nx - $half5}] [expr {$ny - $half5}] [expr {$nx + $half5}] [expr {$ny + $half5}]] $space5 \
                    pad,$ni,$nj [list [expr {$nx - 590}] [expr {$ny - 590}] [expr {$nx + 590}] [expr {$ny + 590}]] $space4] {
                    if {[string index $key 0] eq "5" && $nlevel == $met4 && $ndirection ne "down"} continue
                    if {[string index $key 0] eq "4" && $nlevel == $met5 && $ndirection ne "up"} continue
                    if {[string index $key 0] eq "p" && $ndirection ni {up down}} continue
                    if {![info exists free($key)]} {
                        set level_of_key [expr {[string index $key 0] eq "5" ? $met5 : $met4}]
                        set free($key) [expr {![trunk_box_blocked $level_of_key $box $spacing]}]
                    }
                }
                if {$nlevel == $met4 && !$free(4,$ni,$nj)} continue
                if {$nlevel == $met5 && !$free(5,$ni,$nj)} continue
                if {$ndirection in {up down} && !($free(pad,$ni,$nj) && $free(5,$ni,$nj) && $free(4,$ni,$nj))} continue
                if {$ndirection in {up down} && [trunk_via_crowded $nx $ny]} continue
                if {$direction ne "none" && $ndirection ne $direction && $ndirection ni {up down} && $direction ni {up down}} {
                    incr price 3
                }
                set next [list $ni $nj $nlevel $ndirection]
                set total [expr {$cost + $price}]
                if {[info exists best($next)] && $best($next) <= $total} continue
                set best($next) $total
                set from($next) $state
                lappend buckets($total) $next
                set top [expr {max($top, $total)}]
            }
        }
    }
    if {$found eq ""} {
        return {}
    }

    # Turn the nodes into runs on each layer and the vias between them
    set nodes {}
    for {set state $found} {$state ne ""} {set state $from($state)} {
        lassign $state i j level
        set nodes [linsert $nodes 0 [list [expr {$sx + $i * $step}] [expr {$sy + $j * $step}] $level]]
    }
    lassign [lindex $nodes end] ex ey
    lassign $landing lx ly
    lappend nodes [list $lx $ey $met4] [list $lx $ly $met4]
    set items {}
    set run {}
    set run_level $met4
    foreach node $nodes {
        lassign $node x y level
        if {$level != $run_level} {
            if {[llength $run] > 1} {
                lappend items [list path $run_level $run]
            }
            lappend items [list via $met4 $x $y [$trunk_bridge_via getName]]
            set run {}
            set run_level $level
        }
        if {[llength $run] >= 2} {
            lassign [lindex $run end-1] ax ay
            lassign [lindex $run end] bx by
            if {($ax == $bx && $bx == $x) || ($ay == $by && $by == $y)} {
                set run [lreplace $run end end]
            }
        }
        if {[lindex $run end] ne [list $x $y]} {
            lappend run [list $x $y]
        }
    }
    if {[llength $run] > 1} {
        lappend items [list path $run_level $run]
    }
    return [list $items $landing]
}

# Return a stack on a pin and a searched wire from it to the trunk, as {point items landing}, or nothing
proc trunk_maze_stack {iterm target anchors} {
    set tried 0
    foreach candidate [trunk_stack_point $iterm $target 1] {
        set found [trunk_maze_path [lrange $candidate 1 2] $anchors]
        if {[llength $found]} {
            puts "trunk_eco: searched a wire from [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            return [list $candidate {*}$found]
        }
        if {[incr tried] >= 6} break
    }
    return {}
}

# Hold a trunk as special wires, with its met4 and met5 grown by the layer's spacing
# The router keeps only the layer's spacing from a special wire, so the growth makes it leave twice that from
# the trunk itself. Two trunks at their least spacing then touch while held, which the router reports and
# leaves alone, since it never moves special wires.
proc trunk_hold_grown {net} {
    global trunk_rule_object trunk_met3_level trunk_met4_level
    set tech [ord::get_db_tech]
    set name [$net getName]
    if {![info exists ::trunk_plans($name)]} {
        return 0
    }
    set plan $::trunk_plans($name)
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $plan {
        lassign $item kind level
        set boxes {}
        switch $kind {
            path {
                set half [expr {[[$trunk_rule_object getLayerRule [$tech findRoutingLayer $level]] getWidth] / 2}]
                foreach box [trunk_path_boxes [lindex $item 2] $half] {
                    lappend boxes [list $level {*}$box]
                }
            }
            via {
                lassign $item kind level x y name
                set via [$tech findVia $name]
                odb::dbSBox_create $swire $via $x $y NONE
                foreach box [$via getBoxes] {
                    set box_level [[$box getTechLayer] getRoutingLevel]
                    if {$box_level < 1} continue
                    lappend boxes [list $box_level [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            rect {
                lassign $item kind level x y
                lappend boxes [list $level [expr {$x - 365}] [expr {$y - 165}] [expr {$x + 365}] [expr {$y + 165}]]
            }
            patch {
                lassign $item kind level x1 y1 x2 y2
                lappend boxes [list $level $x1 $y1 $x2 $y2]
            }
            stack {
                lassign $item kind level x y
                foreach via [trunk_stack $level] {
                    if {[[$via getBottomLayer] getRoutingLevel] == $trunk_met3_level && $level != $trunk_met3_level} {
                        lappend boxes [list $trunk_met3_level [expr {$x - 365}] [expr {$y - 165}] [expr {$x + 365}] [expr {$y + 165}]]
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                }
                lappend boxes [list $trunk_met4_level [expr {$x - 165}] [expr {$y - 165}] [expr {$x + 165}] [expr {$y + 165}]]
            }
        }
        foreach box $boxes {
            lassign $box box_level x1 y1 x2 y2
            set layer [$tech findRoutingLayer $box_level]
            set grow [expr {$box_level >= $trunk_met4_level ? [$layer getSpacing] : 0}]
            odb::dbSBox_create $swire $layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}] NONE
        }
    }
    return 1
}

# Return the nets that a check of the router names, trunks and supplies aside
proc trunk_marker_nets {report trunks} {
    set channel [open $report]
    set names [regexp -all -inline {net:(\S+)} [read $channel]]
    close $channel
    set skip [concat [lmap net $trunks { $net getName }] VDD VSS]
    return [lsort -unique [lmap {match name} $names { expr {$name in $skip ? [continue] : $name} }]]
}

# Return a plan with its met4 and met5 wire merged, split at every joint, and without loose ends
# Dropped wire can leave stubs and vias that lead nowhere, and a new wire can run along an old one. Lower
# items, stacks and pads are kept as they are.
proc trunk_clean_plan {plan} {
    global trunk_met4_level
    set kept {}
    set lines {}
    set vias {}
    foreach item $plan {
        lassign $item kind level
        if {$kind eq "path" && $level >= $trunk_met4_level} {
            foreach a [lrange [lindex $item 2] 0 end-1] b [lrange [lindex $item 2] 1 end] {
                lassign $a x1 y1
                lassign $b x2 y2
                if {$x1 == $x2 && $y1 == $y2} continue
                if {$x1 == $x2} {
                    dict lappend lines [list $level x $x1] [list [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
                } elseif {$y1 == $y2} {
                    dict lappend lines [list $level y $y1] [list [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
                } else {
                    lappend kept $item
                }
            }
        } elseif {$kind eq "via" && $level >= $trunk_met4_level} {
            if {[lrange $item 0 3] ni [lmap via $vias { lrange $via 0 3 }]} {
                lappend vias $item
            }
        } else {
            lappend kept $item
        }
    }

    # Merge the runs along each line
    set segments {}
    dict for {line spans} $lines {
        lassign $line level axis position
        set spans [lsort -integer -index 0 $spans]
        set current [lindex $spans 0]
        foreach span [lrange $spans 1 end] {
            if {[lindex $span 0] <= [lindex $current 1]} {
                lset current 1 [expr {max([lindex $current 1], [lindex $span 1])}]
            } else {
                lappend segments [list $level $axis $position {*}$current]
                set current $span
            }
        }
        lappend segments [list $level $axis $position {*}$current]
    }

    # Split the runs at every joint, so that a loose end can go alone
    set merged $kept
    foreach segment $segments {
        lassign $segment level axis position low high
        if {$axis eq "x"} {
            lappend merged [list path $level [list [list $position $low] [list $position $high]]]
        } else {
            lappend merged [list path $level [list [list $low $position] [list $high $position]]]
        }
    }
    set segments {}
    foreach item [trunk_split_paths [concat $merged $vias]] {
        lassign $item kind level points
        if {$kind ne "path" || $level < $trunk_met4_level || $item in $kept} continue
        lassign $points a b
        lassign $a x1 y1
        lassign $b x2 y2
        if {$x1 == $x2} {
            lappend segments [list $level x $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
        } else {
            lappend segments [list $level y $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
        }
    }

    # Split runs that cross on one level inside both, since metal joins them there too
    set cuts {}
    foreach a $segments {
        lassign $a level axis position low high
        if {$axis ne "x"} continue
        foreach b $segments {
            lassign $b b_level b_axis b_position b_low b_high
            if {$b_axis ne "y" || $b_level != $level} continue
            if {$position > $b_low && $position < $b_high && $b_position > $low && $b_position < $high} {
                dict lappend cuts $a $b_position
                dict lappend cuts $b $position
            }
        }
    }
    if {[dict size $cuts]} {
        set split_segments {}
        foreach segment $segments {
            lassign $segment level axis position low high
            if {![dict exists $cuts $segment]} {
                lappend split_segments $segment
                continue
            }
            set last $low
            foreach cut [lsort -integer -unique [dict get $cuts $segment]] {
                lappend split_segments [list $level $axis $position $last $cut]
                set last $cut
            }
            lappend split_segments [list $level $axis $position $last $high]
        }
        set segments $split_segments
    }

    # Drop loose ends until none is left
    while 1 {
        array unset degree
        set stack_tops {}
        foreach item $kept {
            lassign $item kind level x y
            if {$kind eq "stack" || ($kind eq "via" && $level == $trunk_met4_level - 1)} {
                lappend stack_tops [list $trunk_met4_level $x $y]
            }
        }
        set points {}
        foreach segment $segments {
            lassign $segment level axis position low high
            if {$axis eq "x"} {
                lappend points [list $level $position $low] [list $level $position $high]
            } else {
                lappend points [list $level $low $position] [list $level $high $position]
            }
        }
        foreach via $vias {
            lassign $via kind level x y
            lappend points [list $level $x $y] [list [expr {$level + 1}] $x $y]
        }
        lappend points {*}$stack_tops
        foreach point $points {
            set degree($point) 0
        }
        # A point counts every item that reaches it, at an end or inside
        foreach point [array names degree] {
            lassign $point level x y
            foreach segment $segments {
                lassign $segment segment_level axis position low high
                if {$segment_level != $level} continue
                if {($axis eq "x" && $x == $position && $y >= $low && $y <= $high) || ($axis eq "y" && $y == $position && $x >= $low && $x <= $high)} {
                    incr degree($point)
                }
            }
            foreach via $vias {
                lassign $via kind via_level vx vy
                if {$vx == $x && $vy == $y && ($level == $via_level || $level == $via_level + 1)} {
                    incr degree($point)
                }
            }
            if {$point in $stack_tops} {
                incr degree($point)
            }
        }
        set dropped 0
        set next_segments {}
        foreach segment $segments {
            lassign $segment level axis position low high
            if {$axis eq "x"} {
                set ends [list [list $level $position $low] [list $level $position $high]]
            } else {
                set ends [list [list $level $low $position] [list $level $high $position]]
            }
            if {$degree([lindex $ends 0]) < 2 || $degree([lindex $ends 1]) < 2} {
                incr dropped
                continue
            }
            lappend next_segments $segment
        }
        set next_vias {}
        foreach via $vias {
            lassign $via kind level x y
            if {$degree([list $level $x $y]) < 2 || $degree([list [expr {$level + 1}] $x $y]) < 2} {
                incr dropped
                continue
            }
            lappend next_vias $via
        }
        set segments $next_segments
        set vias $next_vias
        if {!$dropped} break
    }

    # Write the runs back as paths, split at every joint
    set plan [concat $kept $vias]
    foreach segment $segments {
        lassign $segment level axis position low high
        if {$axis eq "x"} {
            lappend plan [list path $level [list [list $position $low] [list $position $high]]]
        } else {
            lappend plan [list path $level [list [list $low $position] [list $high $position]]]
        }
    }
    return [trunk_split_paths $plan]
}

# Give the held trunks back their wires, drawn from their plans
proc trunk_release_grown {trunks} {
    foreach net $trunks {
        set name [$net getName]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {![info exists ::trunk_plans($name)]} continue
        trunk_write_wire $net $::trunk_plans($name)
    }
}

# Return 1 if a cell is filler or decap, which a moved cell may take the place of
proc trunk_filler {inst} {
    global decap_cells narrow_fill_cells
    return [expr {[[$inst getMaster] getName] in [concat $decap_cells $narrow_fill_cells]}]
}

# Sort the cells of every row by their left edge, for the search for room
proc trunk_row_setup {} {
    global trunk_row_cells trunk_rows
    array unset trunk_row_cells
    array unset trunk_rows
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend trunk_rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend trunk_row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    }
}

# Return the fillers that a cell moved to x in a row at y would cover, or -1 if another cell or the row's end is
# in the way
proc trunk_room {inst x y} {
    global trunk_row_cells trunk_rows
    set box [$inst getBBox]
    lassign [$inst getLocation] home_x
    set x1 [expr {[$box xMin] + $x - $home_x}]
    set x2 [expr {[$box xMax] + $x - $home_x}]
    if {![info exists trunk_rows($y)]} {
        return -1
    }
    set inside 0
    foreach row $trunk_rows($y) {
        lassign $row row_x1 row_x2
        if {$x1 >= $row_x1 && $x2 <= $row_x2} {
            set inside 1
        }
    }
    if {!$inside || ![info exists trunk_row_cells($y)]} {
        return -1
    }
    set fillers {}
    foreach entry $trunk_row_cells($y) {
        lassign $entry cx1 cx2 other
        if {$other eq $inst || $cx2 <= $x1 || $cx1 >= $x2} continue
        if {![trunk_filler $other] || $other in $::trunk_taken_fillers} {
            return -1
        }
        lappend fillers $other
    }
    return $fillers
}

# Return the trunk nets on a cell's pins
proc trunk_cell_nets {inst trunks} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net in $trunks} {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
}

# Redraw nets without writing them, and return the count of pins or parts that they miss, and those pins
# The plans, routes and drawing bins of the nets are put back as they were.
proc trunk_mend_trial {nets} {
    set saved {}
    foreach net $nets {
        set name [$net getName]
        lappend saved $name [array get ::trunk_plans $name] $::trunk_routes($name)
    }
    rename trunk_write_wire trunk_write_wire_held
    proc trunk_write_wire {net plan} {}
    set missed_pins $::trunk_missed_pins
    set ::trunk_missed_pins {}
    set missed 0
    foreach net $nets {
        incr missed [trunk_mend_net $net 1]
    }
    rename trunk_write_wire {}
    rename trunk_write_wire_held trunk_write_wire
    set trial_pins $::trunk_missed_pins
    set ::trunk_missed_pins $missed_pins
    foreach {name plan route} $saved {
        unset -nocomplain ::trunk_plans($name)
        array set ::trunk_plans $plan
        set ::trunk_routes($name) $route
        trunk_remove_obstacles $name
        if {[info exists ::trunk_plans($name)]} {
            trunk_add_plan_obstacles $name
            trunk_add_plan_met5_pads $name
        } else {
            trunk_add_route_obstacles $name
        }
    }
    return [list $missed $trial_pins]
}

# Move a trunk cell to the place in its row or the rows next to it where each of its own trunk pins takes a
# stack and the fewest pins of its trunks are left without one, nearest first
# Only filler and decap may stand in the new place, and trunk_moves keeps them for removal, with the cell's old
# place. Returns the move {dx dy} in dbu, or nothing.
proc trunk_move_cell {inst trunks {reach_um 40} {row_reach 3} {trials 200}} {
    global trunk_rows
    set block [ord::get_db_block]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach [expr {int([ord::microns_to_dbu $reach_um] / $site)}]
    set nets [trunk_cell_nets $inst $trunks]
    lassign [$inst getLocation] home_x home_y
    set home_orient [$inst getOrient]
    set row_y [[$inst getBBox] yMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [trunk_mend_trial $nets] missed_here pins_here
    set others_here [llength [lmap iterm $pins_here { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }]]

    # Try places nearest first
    set places {}
    for {set row -$row_reach} {$row <= $row_reach} {incr row} {
        for {set step -$reach} {$step <= $reach} {incr step} {
            if {!$row && !$step} continue
            lappend places [list [expr {abs($step) * $site + abs($row) * $height}] $step $row]
        }
    }
    set best {}
    set tried 0
    foreach place [lsort -integer -index 0 $places] {
        lassign $place distance step row
        set y [expr {$row_y + $row * $height}]
        set x [expr {$home_x + $step * $site}]
        set fillers [trunk_room $inst $x $y]
        if {$fillers eq "-1"} continue
        if {[lindex $trunk_rows($y) 0 2] eq [lindex $trunk_rows($row_y) 0 2]} {
            set orient $home_orient
        } else {
            set orient [dict get {R0 MX MX R0 MY R180 R180 MY} $home_orient]
        }
        $inst setOrient $orient
        $inst setLocation $x [expr {$home_y + $row * $height}]
        lassign [trunk_mend_trial $nets] missed pins
        $inst setOrient $home_orient
        $inst setLocation $home_x $home_y
        set own [llength [lmap iterm $pins { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]]
        if {!$own && [llength $pins] <= $others_here && $missed <= [llength $pins] && ($best eq "" || $missed < [lindex $best 0])} {
            set best [list $missed $x [expr {$home_y + $row * $height}] $orient $fillers]
            if {!$missed} break
        }
        if {[incr tried] >= $trials} break
    }

    # Take the place that leaves the fewest pins and parts apart, nearest first
    if {$best eq ""} {
        $inst setPlacementStatus $status
        return {}
    }
    lassign $best missed x y orient fillers
    $inst setOrient $orient
    $inst setLocation $x $y
    set ::trunk_moves($inst) [list $home_x $home_y $home_orient $fillers]
    trunk_row_setup
    $inst setPlacementStatus $status
    return [list [expr {$x - $home_x}] [expr {$y - $home_y}]]
}

# Put a moved cell back where it was
proc trunk_undo_move {inst} {
    lassign $::trunk_moves($inst) x y orient
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    unset ::trunk_moves($inst)
    trunk_row_setup
}

# Return the fillers that the moves take
proc trunk_taken {} {
    set taken {}
    foreach inst [array names ::trunk_moves] {
        lappend taken {*}[lindex $::trunk_moves($inst) 3]
    }
    return $taken
}
