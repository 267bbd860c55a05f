# Clock trunk wires

# Return the met4 shapes of the power grid, as {x1 y1 x2 y2} in dbu
proc grid_met4_boxes {} {
    return [grid_layer_boxes met4]
}

proc grid_layer_boxes {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

# Return the cells that drive or load a trunk net, macros aside
proc trunk_cells {trunks} {
    set cells {}
    foreach net $trunks {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} {
                lappend cells $inst
            }
        }
    }
    return [lsort -unique $cells]
}

# Return the route of a wire as lists of segments {level x1 y1 x2 y2} and vias {via x y bottom_level}
proc trunk_route {wire} {
    set segments {}
    set vias {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        set point [odb::dbWirePath_point_get $path]
        set last [list [$point getX] [$point getY]]
        while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            set point [odb::dbWirePathShape_point_get $path_shape]
            set here [list [$point getX] [$point getY]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                lappend vias [list $via {*}$here [[$via getBottomLayer] getRoutingLevel]]
            } else {
                lappend segments [list [[$shape getTechLayer] getRoutingLevel] {*}$last {*}$here]
            }
            set last $here
        }
    }
    return [list $segments $vias]
}

# Least gap from new trunk metal to the grid, in dbu
# The rule's double spacing applies between wires of the router's own, and the grid's straps need only the
# layer's spacing, so that pins beside a strap still take a stack.
set trunk_grid_spacing 400
set trunk_grid_met5_spacing 1600

# A search of met4 and met5 for pins that no corner or offset reaches, and a check of new via4 cuts against the
# net's own, both off by default
set trunk_maze 0
set trunk_own_via_check 0

# Return the boxes of the grid and the trunks on one routing level near a box
proc trunk_obstacles_near {level box} {
    global trunk_obstacle_bins
    lassign $box x1 y1 x2 y2
    set found {}
    set bin 20000
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
            if {[info exists trunk_obstacle_bins($level,$i,$j)]} {
                lappend found {*}$trunk_obstacle_bins($level,$i,$j)
            }
        }
    }
    return $found
}

# Add a box on a routing level to the bins, with the net that owns it
proc trunk_add_obstacle {level box owner} {
    global trunk_obstacle_bins trunk_met1_level trunk_met4_level
    if {$level < $trunk_met1_level || $level > $trunk_met4_level + 1} return
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / 20000}]} {$i <= $x2 / 20000} {incr i} {
        for {set j [expr {$y1 / 20000}]} {$j <= $y2 / 20000} {incr j} {
            lappend trunk_obstacle_bins($level,$i,$j) [list $x1 $y1 $x2 $y2 $owner]
            if {$owner ne "grid"} {
                lappend ::trunk_owner_bins($owner) $level,$i,$j
            }
        }
    }
}

# Take a trunk's boxes out of the bins
proc trunk_remove_obstacles {owner} {
    global trunk_obstacle_bins
    if {![info exists ::trunk_owner_bins($owner)]} return
    foreach key [lsort -unique $::trunk_owner_bins($owner)] {
        set trunk_obstacle_bins($key) [lsearch -all -inline -not -exact -index 4 $trunk_obstacle_bins($key) $owner]
    }
    unset ::trunk_owner_bins($owner)
}

# Add the new pads and met4 of a redrawn trunk to the bins
proc trunk_add_plan_obstacles {name} {
    global trunk_met1_level trunk_met2_level trunk_met3_level trunk_met4_level trunk_met4_half
    foreach item $::trunk_plans($name) {
        lassign $item kind level
        switch $kind {
            stack {
                lassign $item kind level x y
                trunk_add_obstacle $trunk_met1_level [list [expr {$x - 160}] [expr {$y - 130}] [expr {$x + 160}] [expr {$y + 130}]] $name
                trunk_add_obstacle $trunk_met2_level [list [expr {$x - 140}] [expr {$y - 185}] [expr {$x + 140}] [expr {$y + 185}]] $name
                trunk_add_obstacle $trunk_met3_level [list [expr {$x - 365}] [expr {$y - 165}] [expr {$x + 365}] [expr {$y + 165}]] $name
                trunk_add_obstacle $trunk_met4_level [list [expr {$x - 165}] [expr {$y - 165}] [expr {$x + 165}] [expr {$y + 165}]] $name
            }
            path {
                if {$level < $trunk_met4_level} continue
                set half [expr {[[$::trunk_rule_object getLayerRule [[ord::get_db_tech] findRoutingLayer $level]] getWidth] / 2}]
                foreach box [trunk_path_boxes [lindex $item 2] $half] {
                    trunk_add_obstacle $level $box $name
                }
            }
            via {
                lassign $item kind level x y
                if {$level != $trunk_met4_level} continue
                trunk_add_obstacle $level [list [expr {$x - 590}] [expr {$y - 590}] [expr {$x + 590}] [expr {$y + 590}]] $name
            }
            patch {
                if {$level < $trunk_met4_level} continue
                trunk_add_obstacle $level [lrange $item 2 5] $name
            }
        }
    }
}

# Return 1 if a box comes within a spacing of the grid or of another trunk on its level
proc trunk_box_blocked {level box spacing} {
    lassign $box x1 y1 x2 y2
    foreach obstacle [trunk_obstacles_near $level [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]] {
        lassign $obstacle ox1 oy1 ox2 oy2 owner
        if {$owner eq $::trunk_current_net || $owner eq "$::trunk_current_net column"} continue
        set gap $spacing
        if {$owner eq "grid"} {
            set gap [expr {min($spacing, $level > $::trunk_met4_level ? $::trunk_grid_met5_spacing : $::trunk_grid_spacing)}]
        }
        if {$ox1 < $x2 + $gap && $ox2 > $x1 - $gap && $oy1 < $y2 + $gap && $oy2 > $y1 - $gap} {
            return 1
        }
    }
    return 0
}

# Return what stands within a spacing of the straight met4 and met5 runs from A to B, as owner and layer
proc trunk_blockers {a b} {
    set found {}
    foreach level [list $::trunk_met4_level [expr {$::trunk_met4_level + 1}]] {
        set rule [$::trunk_rule_object getLayerRule [[ord::get_db_tech] findRoutingLayer $level]]
        set spacing [$rule getSpacing]
        foreach points [trunk_corner_paths $a $b] {
            foreach box [trunk_path_boxes $points [expr {[$rule getWidth] / 2}]] {
                lassign $box x1 y1 x2 y2
                foreach obstacle [trunk_obstacles_near $level [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]] {
                    lassign $obstacle ox1 oy1 ox2 oy2 owner
                    if {$owner eq $::trunk_current_net} continue
                    if {$ox1 < $x2 + $spacing && $ox2 > $x1 - $spacing && $oy1 < $y2 + $spacing && $oy2 > $y1 - $spacing} {
                        lappend found "$owner/$level\[$ox1 $oy1 $ox2 $oy2\]"
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Return the boxes of a met4 path through points at a half width
proc trunk_path_boxes {points half} {
    set boxes {}
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        lassign $a ax ay
        lassign $b bx by
        if {$ax == $bx && $ay == $by} continue
        lappend boxes [list [expr {min($ax, $bx) - $half}] [expr {min($ay, $by) - $half}] \
            [expr {max($ax, $bx) + $half}] [expr {max($ay, $by) + $half}]]
    }
    return $boxes
}

# Return the met4 points from A to B: across at A's height first, or along A's column first
proc trunk_corner_paths {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [list [list $a [list $bx $ay] $b] [list $a [list $ax $by] $b]]
}

# Return 1 if met4 or met5 at the rule width through points keeps clear of the grid and other trunks
proc trunk_run_clear {level points} {
    global trunk_rule_object
    set rule [$trunk_rule_object getLayerRule [[ord::get_db_tech] findRoutingLayer $level]]
    foreach box [trunk_path_boxes $points [expr {[$rule getWidth] / 2}]] {
        if {[trunk_box_blocked $level $box [$rule getSpacing]]} {
            return 0
        }
    }
    return 1
}

# Return the wire from A to B on the trunk layers, as plan items, or nothing if none keeps clear
# A corner on met4 comes first. Where a strap of the grid stands in the way, the run across it goes up to met5.
proc trunk_clear_path {a b} {
    global trunk_met4_level trunk_met4_spacing trunk_bridge_via
    set met5_level [expr {$trunk_met4_level + 1}]
    foreach points [trunk_corner_paths $a $b] {
        if {[trunk_run_clear $trunk_met4_level $points]} {
            return [list [list path $trunk_met4_level $points]]
        }
    }
    lassign $a ax ay
    lassign $b bx by
    foreach {across down} [list [list $a [list $bx $ay]] [list [list $bx $ay] $b] [list [list $ax $by] $b] [list $a [list $ax $by]]] {
        lassign $across c d
        if {$c eq $a} {
            set legs [list $d $b]
        } else {
            set legs [list $a $c]
        }
        if {![trunk_run_clear $met5_level $across] || ![trunk_run_clear $trunk_met4_level $legs]} continue
        set clear 1
        foreach point $across {
            lassign $point x y
            if {[trunk_box_blocked $trunk_met4_level [list [expr {$x - 590}] [expr {$y - 590}] [expr {$x + 590}] [expr {$y + 590}]] $trunk_met4_spacing]} {
                set clear 0
            }
            if {$::trunk_own_via_check && [trunk_via_crowded $x $y]} {
                set clear 0
            }
        }
        if {!$clear} continue
        set items [list [list path $met5_level $across]]
        foreach point $across {
            lappend items [list via $trunk_met4_level {*}$point [$trunk_bridge_via getName]]
        }
        lappend items [list path $trunk_met4_level $legs]
        return $items
    }
    return [trunk_offset_path $a $b]
}

# Return a wire from A to B that leaves A sideways first, on met4 alone or across on met5, or nothing
# Another trunk's met4 or a met5 strap of the grid often lies on the straight line beside a pin, so the wire
# steps aside by up to 5.5 um before it runs across.
proc trunk_offset_path {a b} {
    global trunk_met4_level trunk_met4_spacing trunk_bridge_via
    set met5_level [expr {$trunk_met4_level + 1}]
    lassign $a ax ay
    lassign $b bx by
    foreach step {1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12} {
        set offset [expr {$step * 460}]
        foreach {c d} [list [list $ax [expr {$ay + $offset}]] [list $bx [expr {$ay + $offset}]] \
            [list [expr {$ax + $offset}] $ay] [list [expr {$ax + $offset}] $by]] {
            set points [list $a $c $d $b]
            if {[trunk_run_clear $trunk_met4_level $points]} {
                return [list [list path $trunk_met4_level $points]]
            }
            if {![trunk_run_clear $met5_level [list $c $d]] || ![trunk_run_clear $trunk_met4_level [list $a $c]] \
                || ![trunk_run_clear $trunk_met4_level [list $d $b]]} continue
            set clear 1
            foreach point [list $c $d] {
                lassign $point x y
                set pad [list [expr {$x - 590}] [expr {$y - 590}] [expr {$x + 590}] [expr {$y + 590}]]
                if {[trunk_box_blocked $trunk_met4_level $pad $trunk_met4_spacing]} {
                    set clear 0
                }
                if {$::trunk_own_via_check && [trunk_via_crowded $x $y]} {
                    set clear 0
                }
            }
            if {!$clear} continue
            return [list [list path $met5_level [list $c $d]] \
                [list via $trunk_met4_level {*}$c [$trunk_bridge_via getName]] \
                [list via $trunk_met4_level {*}$d [$trunk_bridge_via getName]] \
                [list path $trunk_met4_level [list $a $c]] [list path $trunk_met4_level [list $d $b]]]
        }
    }
    return {}
}

# Return the shapes of a cell's obstructions on li1, mcon and met1 in the design's frame
proc trunk_cell_obstructions {inst} {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set shapes {}
    foreach obstruction [$master getObstructions] {
        set layer [[$obstruction getTechLayer] getName]
        if {$layer ni {li1 mcon met1}} continue
        set x1 [$obstruction xMin]
        set y1 [$obstruction yMin]
        set x2 [$obstruction xMax]
        set y2 [$obstruction yMax]
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        lappend shapes [list $layer [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] \
            [expr {[$box xMin] + $x2}] [expr {[$box yMin] + $y2}]]
    }
    return $shapes
}

# Return 1 if a box comes nearer than a spacing to any box of a list, other than an exact copy of itself
proc trunk_box_near {box boxes spacing} {
    lassign $box x1 y1 x2 y2
    foreach other $boxes {
        if {$other eq $box} continue
        lassign $other ox1 oy1 ox2 oy2
        if {$ox1 < $x2 + $spacing && $ox2 > $x1 - $spacing && $oy1 < $y2 + $spacing && $oy2 > $y1 - $spacing} {
            return 1
        }
    }
    return 0
}

# Return the met4 boxes of a plan: wires at the rule width, via pads and the tops of the stacks
proc trunk_met4_boxes {plan} {
    global trunk_met4_level trunk_met4_half
    set tech [ord::get_db_tech]
    set met4 [$tech findRoutingLayer $trunk_met4_level]
    set boxes {}
    foreach item $plan {
        lassign $item kind level
        switch $kind {
            path {
                if {$level == $trunk_met4_level} {
                    lappend boxes {*}[trunk_path_boxes [lindex $item 2] $trunk_met4_half]
                }
            }
            via {
                lassign $item kind level x y name
                if {$level == $trunk_met4_level || $level == $trunk_met4_level - 1} {
                    lappend boxes {*}[trunk_via_boxes [$tech findVia $name] $met4 $x $y]
                }
            }
            stack {
                lassign $item kind level x y
                lappend boxes {*}[trunk_via_boxes [lindex [trunk_stack $level] end] $met4 $x $y]
            }
            patch {
                lappend boxes [lrange $item 2 5]
            }
        }
    }
    return $boxes
}

# Return the boxes of a via on one layer, placed at a point
proc trunk_via_boxes {via layer x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Return met4 patches that fill the gaps under the layer's spacing between shapes of one net
# A 0.6 um wire that leaves a via4 pad sideways ends 0.03 um from the pad's edge, and the router counts such a
# slot as a spacing fault of the net with itself. Each patch is at least the rule width on both sides, so that
# it passes as trunk wire, and one that lies inside a single shape is left out, since the router rejects it as
# a loose patch.
# On met5 the same holds for two runs of one net side by side, which the search can leave 0.08 um apart. On met3
# two stacks of one net in neighbouring rows can stand 0.28 um apart, and one pad then covers both.
proc trunk_notch_patches {plan} {
    global trunk_met4_level trunk_met4_half trunk_rule_object
    set patches [trunk_level_notch_patches $trunk_met4_level [lsort -unique [trunk_met4_boxes $plan]] [expr {2 * $trunk_met4_half}]]
    set met5_level [expr {$trunk_met4_level + 1}]
    set met5 [[ord::get_db_tech] findRoutingLayer $met5_level]
    set half5 [expr {[[$trunk_rule_object getLayerRule $met5] getWidth] / 2}]
    set met5_boxes {}
    foreach item $plan {
        lassign $item kind level
        if {$kind eq "path" && $level == $met5_level} {
            lappend met5_boxes {*}[trunk_path_boxes [lindex $item 2] $half5]
        } elseif {$kind eq "via" && $level == $trunk_met4_level} {
            lassign $item kind level x y name
            foreach box [[[ord::get_db_tech] findVia $name] getBoxes] {
                if {[$box getTechLayer] ne $met5} continue
                lappend met5_boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    foreach patch [trunk_level_notch_patches $met5_level [lsort -unique $met5_boxes] [expr {2 * $half5}]] {
        set bridge [trunk_bridge_patch [concat $plan $patches] $patch $half5]
        if {[llength $bridge] && $bridge ni $patches} {
            lappend patches $bridge
        }
    }
    set met3_boxes {}
    foreach item $plan {
        lassign $item kind level x y
        if {$kind eq "stack" && $level < $::trunk_met3_level || $kind eq "rect" && $level == $::trunk_met3_level} {
            lappend met3_boxes [list [expr {$x - 365}] [expr {$y - 165}] [expr {$x + 365}] [expr {$y + 165}]]
        }
    }
    set spacing [[[ord::get_db_tech] findRoutingLayer $::trunk_met3_level] getSpacing]
    foreach a [lsort -unique $met3_boxes] {
        lassign $a ax1 ay1 ax2 ay2
        foreach b [lsort -unique $met3_boxes] {
            lassign $b bx1 by1 bx2 by2
            if {[string compare $a $b] >= 0} continue
            set apart [expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}]
            if {$apart <= 0 || $apart >= $spacing} continue
            lappend patches [list patch $::trunk_met3_level [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}] \
                [expr {max($ax2, $bx2)}] [expr {max($ay2, $by2)}]]
        }
    }
    return $patches
}

# Return the least distance, corner to corner where they lie diagonally, from a box to the grid and the other
# trunks within a spacing of it
proc trunk_box_clearance {level box spacing} {
    lassign $box x1 y1 x2 y2
    set least $spacing
    foreach obstacle [trunk_obstacles_near $level [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]] {
        lassign $obstacle ox1 oy1 ox2 oy2 owner
        if {$owner eq $::trunk_current_net || $owner eq "$::trunk_current_net column"} continue
        set dx [expr {max($ox1 - $x2, $x1 - $ox2, 0)}]
        set dy [expr {max($oy1 - $y2, $y1 - $oy2, 0)}]
        set gap [expr {$owner eq "grid" ? min($spacing, $level > $::trunk_met4_level ? $::trunk_grid_met5_spacing : $::trunk_grid_spacing) : $spacing}]
        set distance [expr {hypot($dx, $dy) * $spacing / double($gap)}]
        set least [expr {min($least, $distance)}]
    }
    return $least
}

# Return a patch box moved, by whole steps and still over the gap that it fills, to where it keeps the rule's
# spacing from the grid and the other trunks, or as it was where no move does
# A patch the rule's width on both sides reaches past the notch, and on met5 it came within 3.07 um of another
# trunk where the rule asks 3.2.
proc trunk_patch_clear {level box gap} {
    if {![info exists ::trunk_current_net] || $level < $::trunk_met4_level} {
        return $box
    }
    set spacing [[$::trunk_rule_object getLayerRule [[ord::get_db_tech] findRoutingLayer $level]] getSpacing]
    if {[trunk_box_clearance $level $box $spacing] >= $spacing} {
        return $box
    }
    lassign $box x1 y1 x2 y2
    lassign $gap gx1 gy1 gx2 gy2
    set moves {}
    for {set dx [expr {$gx2 - $x2}]} {$dx <= $gx1 - $x1} {incr dx 100} {
        for {set dy [expr {$gy2 - $y2}]} {$dy <= $gy1 - $y1} {incr dy 100} {
            lappend moves [list [expr {abs($dx) + abs($dy)}] $dx $dy]
        }
    }
    foreach move [lsort -integer -index 0 $moves] {
        lassign $move -> dx dy
        set moved [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
        if {[trunk_box_clearance $level $moved $spacing] >= $spacing} {
            return $moved
        }
    }
    return $box
}

# Return a met5 run between two vias or corners of the net in line, whose metal covers a patch and keeps clear of
# the grid and the other trunks, in place of the patch, or the patch where none does
# The router's check finds some notch patches loose, while a run between two points of the wire is joined.
proc trunk_bridge_patch {plan patch half} {
    lassign $patch kind level x1 y1 x2 y2
    set points {}
    foreach item $plan {
        lassign $item item_kind item_level
        if {$item_kind eq "via" && $item_level + 1 == $level} {
            lappend points [lrange $item 2 3]
        } elseif {$item_kind eq "path" && $item_level == $level} {
            lappend points {*}[lindex $item 2]
        }
    }
    set best {}
    foreach a [lsort -unique $points] {
        lassign $a ax ay
        foreach b [lsort -unique $points] {
            lassign $b bx by
            if {[string compare $a $b] >= 0 || ($ax != $bx && $ay != $by)} continue
            if {min($ax, $bx) - $half > $x1 || max($ax, $bx) + $half < $x2 || min($ay, $by) - $half > $y1 || max($ay, $by) + $half < $y2} continue
            set length [expr {abs($ax - $bx) + abs($ay - $by)}]
            if {[info exists ::trunk_current_net] && ![trunk_run_clear $level [list $a $b]]} continue
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $a $b]
            }
        }
    }
    if {$best eq ""} {
        return $patch
    }

    # Leave out a run that lies along a path of the net already, which covers the patch as it is
    lassign $best length a b
    foreach item $plan {
        lassign $item item_kind item_level
        if {$item_kind ne "path" || $item_level != $level} continue
        foreach c [lrange [lindex $item 2] 0 end-1] d [lrange [lindex $item 2] 1 end] {
            if {[trunk_segment_covers $c $d $a $b]} {
                return {}
            }
        }
    }
    return [list path $level [list $a $b]]
}

# Return 1 if the straight segment from C to D holds the segment from A to B
proc trunk_segment_covers {c d a b} {
    lassign $c cx cy
    lassign $d dx dy
    foreach point [list $a $b] {
        lassign $point x y
        if {$x < min($cx, $dx) || $x > max($cx, $dx) || $y < min($cy, $dy) || $y > max($cy, $dy)} {
            return 0
        }
    }
    return 1
}

# Return patches on one level that fill the gaps under the layer's spacing between boxes of one net
proc trunk_level_notch_patches {level boxes least} {
    set spacing [[[ord::get_db_tech] findRoutingLayer $level] getSpacing]
    set patches {}
    foreach a $boxes {
        lassign $a ax1 ay1 ax2 ay2
        foreach b $boxes {
            if {$a eq $b} continue
            lassign $b bx1 by1 bx2 by2
            if {$bx1 < $ax2 + $spacing && $bx1 >= $ax2 && $by1 < $ay2 && $by2 > $ay1} {
                set x1 $ax2
                set x2 $bx1
                set y1 [expr {max($ay1, $by1)}]
                set y2 [expr {min($ay2, $by2)}]
            } elseif {$by1 < $ay2 + $spacing && $by1 >= $ay2 && $bx1 < $ax2 && $bx2 > $ax1} {
                set y1 $ay2
                set y2 $by1
                set x1 [expr {max($ax1, $bx1)}]
                set x2 [expr {min($ax2, $bx2)}]
            } else {
                continue
            }
            if {$x1 == $x2 && $y1 == $y2} continue
            set gap_box [list $x1 $y1 $x2 $y2]
            if {$x2 - $x1 < $least} {
                set middle [expr {($x1 + $x2) / 2}]
                set x1 [expr {$middle - $least / 2}]
                set x2 [expr {$x1 + $least}]
            }
            if {$y2 - $y1 < $least} {
                set middle [expr {($y1 + $y2) / 2}]
                set y1 [expr {$middle - $least / 2}]
                set y2 [expr {$y1 + $least}]
            }
            set x1 [expr {$x1 / 10 * 10}]
            set y1 [expr {$y1 / 10 * 10}]
            set x2 [expr {($x2 + 9) / 10 * 10}]
            set y2 [expr {($y2 + 9) / 10 * 10}]
            set covered 0
            foreach box [concat $boxes [lmap patch $patches { lrange $patch 2 5 }]] {
                lassign $box cx1 cy1 cx2 cy2
                if {$cx1 <= $x1 && $cy1 <= $y1 && $cx2 >= $x2 && $cy2 >= $y2} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend patches [list patch $level {*}[trunk_patch_clear $level [list $x1 $y1 $x2 $y2] $gap_box]]
            }
        }
    }
    return $patches
}

# Return the via stack on a cell pin nearest a target, as {level x y}, clear of the grid, other trunks and the
# cell's own shapes
# A pin that has its own mcon and met1 takes the stack on one of its mcons, from met1 up. Elsewhere a new mcon
# must lie inside one li1 shape of the pin, 0.19 um from the cell's mcons, and the met1 pad keeps 0.14 um from
# the rails, from met1 of the cell's other pins and from its obstructions.
proc trunk_stack_point {iterm target {all 0}} {
    global trunk_li1_level trunk_met1_level trunk_met2_level trunk_met3_level
    set inst [$iterm getInst]
    set cell_box [$inst getBBox]
    set low_y [expr {[$cell_box yMin] + 510}]
    set high_y [expr {[$cell_box yMax] - 510}]
    set cuts {}
    set foreign_met1 {}
    set own_cuts {}
    set own_met1 0
    foreach shape [trunk_cell_obstructions $inst] {
        lassign $shape layer x1 y1 x2 y2
        switch $layer {
            mcon { lappend cuts [list $x1 $y1 $x2 $y2] }
            met1 { lappend foreign_met1 [list $x1 $y1 $x2 $y2] }
        }
    }
    foreach other [$inst getITerms] {
        foreach geometry [$other getGeometries] {
            lassign $geometry layer rect
            set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            if {[$layer getName] eq "mcon"} {
                lappend cuts $box
                if {$other eq $iterm} {
                    lappend own_cuts $box
                }
            } elseif {[$layer getName] eq "met1"} {
                if {$other eq $iterm} {
                    set own_met1 1
                } else {
                    lappend foreign_met1 $box
                }
            }
        }
    }

    # Gather the candidates: the pin's own mcons, or points on its li1
    lassign $target tx ty
    set candidates {}
    if {$own_met1} {
        foreach box $own_cuts {
            lassign $box x1 y1 x2 y2
            lappend candidates [list $trunk_met1_level [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        }
    } else {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getRoutingLevel] != $trunk_li1_level} continue
            set x1 [expr {([$rect xMin] + 85 + 4) / 5 * 5}]
            set x2 [expr {([$rect xMax] - 85) / 5 * 5}]
            set y1 [expr {(max([$rect yMin] + 85, $low_y) + 4) / 5 * 5}]
            set y2 [expr {(min([$rect yMax] - 85, $high_y)) / 5 * 5}]
            if {$x1 > $x2 || $y1 > $y2} continue
            lappend candidates [list $trunk_li1_level [expr {min(max($tx, $x1), $x2) / 5 * 5}] [expr {min(max($ty, $y1), $y2) / 5 * 5}]]
            for {set x $x1} {$x <= $x2} {incr x 40} {
                for {set y $y1} {$y <= $y2} {incr y 40} {
                    lappend candidates [list $trunk_li1_level $x $y]
                }
            }
        }
    }

    # Keep to the column that the placement gave the pin, where one of the candidates lies on it
    set column [trunk_pin_column $iterm]
    if {$column ne ""} {
        if {!$own_met1} {
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getRoutingLevel] != $trunk_li1_level} continue
                set y1 [expr {(max([$rect yMin] + 85, $low_y) + 4) / 5 * 5}]
                set y2 [expr {(min([$rect yMax] - 85, $high_y)) / 5 * 5}]
                if {$column >= [$rect xMin] + 85 && $column <= [$rect xMax] - 85 && $y1 <= $y2} {
                    lappend candidates [list $trunk_li1_level [expr {$column / 5 * 5}] [expr {min(max($ty, $y1), $y2) / 5 * 5}]]
                }
            }
        }
        set on_column [lmap candidate $candidates { expr {abs([lindex $candidate 1] - $column) <= 100 ? $candidate : [continue]} }]
        if {[llength $on_column]} {
            set candidates $on_column
        }
    }

    # Take the nearest candidate that fits, or list every one whose pads fit, nearest first
    set best {}
    set best_score {}
    set fitting {}
    foreach candidate $candidates {
        lassign $candidate level x y
        set score [expr {abs($x - $tx) + abs($y - $ty)}]
        if {!$all && $best_score ne "" && $score >= $best_score} continue
        if {$level == $trunk_li1_level && [trunk_box_near [list [expr {$x - 85}] [expr {$y - 85}] [expr {$x + 85}] [expr {$y + 85}]] $cuts 190]} continue
        set pad [list [expr {$x - 160}] [expr {$y - 130}] [expr {$x + 160}] [expr {$y + 130}]]
        if {[trunk_box_near $pad $foreign_met1 140]} continue
        if {[trunk_box_blocked $trunk_met1_level $pad 140]} continue
        if {[trunk_box_blocked $trunk_met2_level [list [expr {$x - 140}] [expr {$y - 185}] [expr {$x + 140}] [expr {$y + 185}]] 140]} continue
        if {[trunk_box_blocked $trunk_met3_level [list [expr {$x - 365}] [expr {$y - 165}] [expr {$x + 365}] [expr {$y + 165}]] 300]} continue
        if {$all} {
            lappend fitting [list $score $candidate]
            continue
        }
        if {![llength [trunk_clear_path [list $x $y] $target]]} continue
        set best $candidate
        set best_score $score
    }
    if {$all} {
        return [lmap entry [lsort -integer -index 0 $fitting] { lindex $entry 1 }]
    }
    return $best
}

# Return the column in dbu that the placement gave a trunk pin, or nothing
proc trunk_pin_column {iterm} {
    set property [odb::dbIntProperty_find $iterm trunk_column]
    if {$property eq "NULL"} {
        return {}
    }
    return [expr {[lindex [[$iterm getInst] getLocation] 0] + [$property getValue]}]
}

# Add a pad at the column of every trunk pin that the placement gave one to the drawing bins
# The pads belong to the net's column, not to the net, so that they stay when the net is redrawn: they keep every
# other trunk off the column, whether or not the pin has its stack yet. A pin within climb_um of a met5 strap's
# centre cannot take a via4 where it stands, so its pad runs along the column to where it can, and no other
# trunk's met4 closes that way.
proc trunk_reserve_columns {trunks {climb_um 6.4}} {
    global trunk_met4_level
    set climb [ord::microns_to_dbu $climb_um]
    set met5 [[ord::get_db_tech] findRoutingLayer [expr {$trunk_met4_level + 1}]]
    set strap_centres {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getTechLayer] ne $met5} continue
                lappend strap_centres [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            }
        }
    }
    set strap_centres [lsort -integer -unique $strap_centres]
    foreach net $trunks {
        foreach iterm [$net getITerms] {
            set column [trunk_pin_column $iterm]
            if {$column eq ""} continue
            set box [[$iterm getInst] getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set y1 $y
            set y2 $y
            foreach centre $strap_centres {
                if {abs($y - $centre) >= $climb} continue
                if {$y < $centre} {
                    set y1 [expr {$centre - $climb}]
                } else {
                    set y2 [expr {$centre + $climb}]
                }
            }
            trunk_add_obstacle $trunk_met4_level [list [expr {$column - 590}] [expr {$y1 - 590}] [expr {$column + 590}] \
                [expr {$y2 + 590}]] "[$net getName] column"
        }
    }
}

# Return the nearest point on any met4 segment to a point
proc trunk_nearest_on {segments point} {
    lassign $point px py
    set best {}
    set best_distance {}
    foreach segment $segments {
        lassign $segment level x1 y1 x2 y2
        set x [expr {min(max($px, min($x1, $x2)), max($x1, $x2))}]
        set y [expr {min(max($py, min($y1, $y2)), max($y1, $y2))}]
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $x $y]
            set best_distance $distance
        }
    }
    return $best
}

# Return the points along the met4 segments through a point, within reach of it, nearest first
proc trunk_slide_points {point segments reach step} {
    lassign $point px py
    set found [list [list 0 $px $py]]
    foreach segment $segments {
        lassign $segment level x1 y1 x2 y2
        if {$px < min($x1, $x2) || $px > max($x1, $x2) || $py < min($y1, $y2) || $py > max($y1, $y2)} continue
        for {set offset $step} {$offset <= $reach} {incr offset $step} {
            foreach sign {1 -1} {
                set x [expr {$x1 == $x2 ? $px : $px + $sign * $offset}]
                set y [expr {$x1 == $x2 ? $py + $sign * $offset : $py}]
                if {$x < min($x1, $x2) || $x > max($x1, $x2) || $y < min($y1, $y2) || $y > max($y1, $y2)} continue
                lappend found [list $offset $x $y]
            }
        }
    }
    return [lmap entry [lsort -integer -index 0 [lsort -unique $found]] { lrange $entry 1 2 }]
}

# Return met4 paths that join points by a tree of short corners
# Where no wire joins two points that stand on met4 segments of the net, the join may start and end elsewhere
# along those segments: a landing of the router's wire can stand beside another trunk's column, where no new wire
# can leave it. The points where such a join meets the segments are kept in ::trunk_join_junctions.
proc trunk_join {nodes name {segments {}}} {
    set paths {}
    set nodes [lsort -unique $nodes]
    set joined [lrange $nodes 0 0]
    set open [lrange $nodes 1 end]
    while {[llength $open]} {
        set best {}
        foreach a $joined {
            foreach b $open {
                set distance [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $a $b]
                }
            }
        }
        lassign $best distance a b
        set route [trunk_clear_path $b $a]
        if {$route eq "" && $::trunk_maze} {
            set route [lindex [trunk_maze_path $b [list [list $::trunk_met4_level {*}$a {*}$a]]] 0]
        }
        if {$route eq "" && [llength $segments]} {
            set slide [ord::microns_to_dbu $::trunk_join_slide]
            set step [ord::microns_to_dbu 0.46]
            foreach b2 [trunk_slide_points $b $segments $slide $step] {
                foreach a2 [trunk_slide_points $a $segments $slide $step] {
                    if {$a2 eq $a && $b2 eq $b} continue
                    set route [trunk_clear_path $b2 $a2]
                    if {$route ne ""} {
                        lappend ::trunk_join_junctions $a2 $b2
                        break
                    }
                }
                if {$route ne ""} break
            }
        }
        if {$route eq ""} {
            set ::trunk_join_failed 1
            puts "trunk_wires: no clear wire from $b to $a of $name, near [trunk_blockers $b $a]"
        }
        lappend paths {*}$route
        lappend joined $b
        set open [lsearch -all -inline -not -exact $open $b]
    }
    return $paths
}

# Union-find over the nodes of one net's lower wiring
proc trunk_find {node} {
    upvar 1 parent parent
    while {$parent($node) ne $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

proc trunk_union {a b} {
    upvar 1 parent parent
    foreach node [list $a $b] {
        if {![info exists parent($node)]} {
            set parent($node) $node
        }
    }
    set parent([trunk_find $a]) [trunk_find $b]
}

# Redraw one trunk net, and return the count of pins that got no stack point
# The router reaches trunk pins through short jogs on met2 and met3, since the tracks of met1 to met4 are out of
# step. Here each pin gets one stack of vias instead, and met4 at the rule width runs from it to the trunk.
proc trunk_redraw {net} {
    global trunk_li1_level trunk_met1_level trunk_met2_level trunk_met3_level trunk_met4_level
    global trunk_stack_vias trunk_rule_object
    set tech [ord::get_db_tech]
    lassign $::trunk_routes([$net getName]) segments vias

    # Split the route at met4
    set upper_segments {}
    set lower_segments {}
    foreach segment $segments {
        if {[lindex $segment 0] >= $trunk_met4_level} {
            lappend upper_segments $segment
        } else {
            lappend lower_segments $segment
        }
    }
    set upper_vias {}
    set lower_vias {}
    foreach via $vias {
        if {[lindex $via 3] >= $trunk_met4_level} {
            lappend upper_vias $via
        } else {
            lappend lower_vias $via
        }
    }

    # Group the lower wiring into parts joined by metal
    array set parent {}
    foreach segment $lower_segments {
        lassign $segment level x1 y1 x2 y2
        trunk_union "$level $x1 $y1" "$level $x2 $y2"
    }
    foreach via $lower_vias {
        lassign $via object x y level
        trunk_union "$level $x $y" "[expr {$level + 1}] $x $y"
    }
    foreach node [array names parent] {
        lassign $node level x y
        foreach segment $lower_segments {
            lassign $segment segment_level x1 y1 x2 y2
            if {$segment_level == $level && $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                trunk_union $node "$segment_level $x1 $y1"
            }
        }
    }

    # Find the pins and the landings on met4 of each part
    array set part_pins {}
    array set part_landings {}
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [list iterm $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list bterm $bterm]
    }
    set loose {}
    foreach pin $pins {
        lassign $pin kind term
        set shapes {}
        if {$kind eq "iterm"} {
            foreach geometry [$term getGeometries] {
                lassign $geometry layer rect
                lappend shapes [list [$layer getRoutingLevel] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        } else {
            foreach bpin [$term getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set root {}
        foreach node [array names parent] {
            lassign $node level x y
            foreach shape $shapes {
                lassign $shape shape_level x1 y1 x2 y2
                if {$shape_level == $level && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    set root [trunk_find $node]
                    break
                }
            }
            if {$root ne ""} break
        }
        if {$root eq ""} {
            lappend loose [list $pin $shapes]
        } else {
            lappend part_pins($root) [list $pin $shapes]
        }
    }
    # A landing counts only where met4 of the router's kept wire, or a via up from it, still meets it
    foreach node [array names parent] {
        lassign $node level x y
        if {$level != $trunk_met4_level} continue
        set met 0
        foreach segment $upper_segments {
            lassign $segment segment_level x1 y1 x2 y2
            if {$segment_level == $level && $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
                set met 1
                break
            }
        }
        foreach via $upper_vias {
            lassign $via object via_x via_y via_level
            if {$via_level == $level && $via_x == $x && $via_y == $y} {
                set met 1
            }
        }
        if {$met} {
            lappend part_landings([trunk_find $node]) [list $x $y]
        }
    }

    # Place one stack on each pin, and join each part's stacks and landings on met4
    set stacks {}
    set met4_paths {}
    set missed 0
    foreach root [array names part_landings] {
        if {![info exists part_pins($root)]} {
            set part_pins($root) {}
        }
    }
    set parts [array names part_pins]
    foreach entry $loose {
        set root "loose [llength $parts]"
        lappend parts $root
        set part_pins($root) [list $entry]
    }
    set kept_segments {}
    set kept_vias {}
    set junctions {}
    set free_nodes {}
    set free_roots {}
    set free_stacks {}
    foreach root $parts {
        set landings [expr {[info exists part_landings($root)] ? $part_landings($root) : {}}]
        set nodes $landings
        set part_stacks {}
        set part_paths {}
        set part_missed 0
        foreach entry $part_pins($root) {
            lassign $entry pin shapes
            lassign $pin kind term
            if {$kind eq "bterm"} {
                # Land on the port's own met3 shape
                set best {}
                foreach shape $shapes {
                    lassign $shape level x1 y1 x2 y2
                    if {$level != $trunk_met3_level} continue
                    set best [list [expr {($x1 + $x2) / 2 / 5 * 5}] [expr {($y1 + $y2) / 2 / 5 * 5}]]
                    foreach landing $landings {
                        lassign $landing lx ly
                        if {$lx >= $x1 && $lx <= $x2 && $ly >= $y1 && $ly <= $y2} {
                            set best $landing
                        }
                    }
                }
                if {$best eq ""} {
                    incr part_missed
                    continue
                }
                lappend part_stacks [list $trunk_met3_level $best]
                lappend nodes $best
                continue
            }
            set box [$term getBBox]
            set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            # Aim at the met4 that the part's landings stand on, or for a lone pin at the net's nearest met4
            set anchors {}
            if {[llength $landings]} {
                foreach segment $upper_segments {
                    lassign $segment level x1 y1 x2 y2
                    if {$level != $trunk_met4_level} continue
                    foreach landing $landings {
                        lassign $landing lx ly
                        if {$lx >= min($x1, $x2) && $lx <= max($x1, $x2) && $ly >= min($y1, $y2) && $ly <= max($y1, $y2)} {
                            lappend anchors $segment
                            break
                        }
                    }
                }
                if {![llength $anchors]} {
                    set anchors [lmap landing $landings { list $trunk_met4_level {*}$landing {*}$landing }]
                }
            } elseif {[llength $part_pins($root)] == 1} {
                set anchors [lsearch -all -inline -index 0 $upper_segments $trunk_met4_level]
                if {![llength $anchors]} {
                    foreach via $upper_vias {
                        lassign $via object x y level
                        lappend anchors [list $trunk_met4_level $x $y $x $y]
                    }
                }
            }
            set target [expr {[llength $anchors] ? [trunk_nearest_on $anchors $center] : $center}]
            set point [trunk_stack_point $term $target]
            set maze_route {}
            if {$point eq "" && $::trunk_maze && [llength $anchors]} {
                lassign [trunk_maze_stack $term $target $anchors] point maze_route maze_landing
            }
            # A pin with a column from the placement takes its stack there even when no wire from it reaches the
            # trunk at once: the stack stands alone, and the search that joins the parts of the net reaches it.
            if {$point eq "" && [trunk_pin_column $term] ne ""} {
                set alone [trunk_stack_point $term [list [trunk_pin_column $term] [lindex $center 1]]]
                if {$alone ne ""} {
                    puts "trunk_wires: stack alone on [[$term getInst] getName]/[[$term getMTerm] getName] of [$net getName]"
                    lappend part_stacks [list [lindex $alone 0] [lrange $alone 1 2]]
                    continue
                }
            }
            if {$point eq ""} {
                puts "trunk_wires: no stack point on [[$term getInst] getName]/[[$term getMTerm] getName] of [$net getName]"
                lappend ::trunk_missed_pins $term
                incr part_missed
                continue
            }

            # Run met4 from the stack to the nearest point of the trunk
            if {[llength $anchors]} {
                set stack_xy [lrange $point 1 2]
                set nearest [trunk_nearest_on $anchors $stack_xy]
                set route [trunk_clear_path $stack_xy $nearest]
                if {[llength $maze_route]} {
                    set nearest $maze_landing
                    set route $maze_route
                } elseif {$route eq ""} {
                    set nearest $target
                    set route [trunk_clear_path $stack_xy $nearest]
                }
                # End at the corner where it already stands on the trunk, so that no two wires overlap
                if {[llength $route] == 1 && [llength [lindex $route 0 2]] == 3} {
                    lassign [lindex $route 0 2 1] cx cy
                    foreach segment $upper_segments {
                        lassign $segment level x1 y1 x2 y2
                        if {$level == $trunk_met4_level && $cx >= min($x1, $x2) && $cx <= max($x1, $x2) && $cy >= min($y1, $y2) && $cy <= max($y1, $y2)} {
                            set nearest [list $cx $cy]
                            set route [list [list path $trunk_met4_level [lrange [lindex $route 0 2] 0 1]]]
                            break
                        }
                    }
                }
                lappend part_paths {*}$route
                lappend junctions $nearest
            }
            lappend part_stacks [list [lindex $point 0] [lrange $point 1 2]]
            if {![llength $anchors]} {
                lappend nodes [lrange $point 1 2]
            }
        }

        # Join the part's landings on met4, unless the grid lies between them
        set landing_paths {}
        if {[llength $landings] > 1 && !$part_missed} {
            set ::trunk_join_failed 0
            set ::trunk_join_junctions {}
            set landing_paths [trunk_join $landings [$net getName] [lsearch -all -inline -index 0 $upper_segments $trunk_met4_level]]
            lappend junctions {*}$::trunk_join_junctions
            if {$::trunk_join_failed} {
                puts "trunk_wires: kept the router's wire under the grid on [$net getName]"
                set part_missed 1
            }
        }

        # Keep the router's own wiring of a part with a pin that has no free stack point
        if {$part_missed} {
            lappend ::trunk_missed_nets [$net getName]
            incr missed [llength $part_pins($root)]
            foreach segment $lower_segments {
                lassign $segment level x1 y1 x2 y2
                if {[trunk_find "$level $x1 $y1"] eq $root} {
                    lappend kept_segments $segment
                }
            }
            foreach via $lower_vias {
                lassign $via object x y level
                if {[trunk_find "$level $x $y"] eq $root} {
                    lappend kept_vias $via
                }
            }
            continue
        }
        lappend met4_paths {*}$part_paths

        # Keep the part's stacks for one tree over the whole net where it has no landing
        if {[llength $landings]} {
            lappend stacks {*}$part_stacks
            lappend met4_paths {*}$landing_paths
        } else {
            lappend free_nodes {*}$nodes
            lappend free_roots $root
            lappend free_stacks {*}$part_stacks
        }
    }

    # Join the stacks of parts without a landing, or keep the router's wire for them if the grid is in the way
    set ::trunk_join_failed 0
    set free_paths [trunk_join $free_nodes [$net getName]]
    if {$::trunk_join_failed} {
        puts "trunk_wires: kept the router's wire between pins of [$net getName]"
        lappend ::trunk_missed_nets [$net getName]
        foreach root $free_roots {
            incr missed [llength $part_pins($root)]
            foreach segment $lower_segments {
                lassign $segment level x1 y1 x2 y2
                if {[info exists parent($level\ $x1\ $y1)] && [trunk_find "$level $x1 $y1"] eq $root} {
                    lappend kept_segments $segment
                }
            }
            foreach via $lower_vias {
                lassign $via object x y level
                if {[info exists parent($level\ $x\ $y)] && [trunk_find "$level $x $y"] eq $root} {
                    lappend kept_vias $via
                }
            }
        }
    } else {
        lappend stacks {*}$free_stacks
        lappend met4_paths {*}$free_paths
    }

    # Split trunk segments where new met4 meets them inside, so that every joint is at the ends of segments
    set split {}
    foreach segment $upper_segments {
        lassign $segment level x1 y1 x2 y2
        set cuts {}
        if {$level == $trunk_met4_level} {
            foreach junction $junctions {
                lassign $junction jx jy
                if {$jx >= min($x1, $x2) && $jx <= max($x1, $x2) && $jy >= min($y1, $y2) && $jy <= max($y1, $y2) \
                    && [list $jx $jy] ne [list $x1 $y1] && [list $jx $jy] ne [list $x2 $y2]} {
                    lappend cuts [list [expr {abs($jx - $x1) + abs($jy - $y1)}] $jx $jy]
                }
            }
        }
        set last [list $x1 $y1]
        foreach cut [lsort -unique -integer -index 0 $cuts] {
            lappend split [list $level {*}$last {*}[lrange $cut 1 2]]
            set last [lrange $cut 1 2]
        }
        lappend split [list $level {*}$last $x2 $y2]
    }
    set upper_segments $split

    # Drop met4 stubs that lead only to a landing that the new wire no longer uses
    while 1 {
        array unset ends
        foreach segment $upper_segments {
            lassign $segment level x1 y1 x2 y2
            if {$level != $trunk_met4_level} continue
            incr ends($x1,$y1)
            incr ends($x2,$y2)
        }
        foreach via [concat $upper_vias $kept_vias] {
            lassign $via object x y
            incr ends($x,$y) 2
        }
        foreach stack $stacks {
            lassign [lindex $stack 1] x y
            incr ends($x,$y) 2
        }
        foreach item $met4_paths {
            if {[lindex $item 0] eq "via"} {
                set points [list [lrange $item 2 3]]
            } else {
                set points [lindex $item 2]
            }
            foreach point $points {
                lassign $point x y
                incr ends($x,$y) 2
            }
        }
        set kept {}
        foreach segment $upper_segments {
            lassign $segment level x1 y1 x2 y2
            if {$level == $trunk_met4_level && ($ends($x1,$y1) == 1 || $ends($x2,$y2) == 1)} continue
            lappend kept $segment
        }
        if {[llength $kept] == [llength $upper_segments]} break
        set upper_segments $kept
    }

    # Keep the plan of the new wire, and write it
    set plan {}
    foreach segment [concat $upper_segments $kept_segments] {
        lassign $segment level x1 y1 x2 y2
        lappend plan [list path $level [list [list $x1 $y1] [list $x2 $y2]]]
    }
    foreach via [concat $upper_vias $kept_vias] {
        lassign $via object x y level
        lappend plan [list via $level $x $y [$object getName]]
    }

    # Pad met3 to its least area at each via of kept wire, since the router's own pads are not read back
    foreach via $kept_vias {
        lassign $via object x y level
        if {$level == $trunk_met2_level || $level == $trunk_met3_level} {
            lappend plan [list rect $trunk_met3_level $x $y]
        }
    }
    foreach stack $stacks {
        lassign $stack level point
        lappend plan [list stack $level {*}$point]
    }
    foreach item $met4_paths {
        if {[lindex $item 0] eq "via"} {
            lappend plan $item
            continue
        }
        set path {}
        foreach point [lindex $item 2] {
            if {$point ne [lindex $path end]} {
                lappend path $point
            }
        }
        if {[llength $path] > 1} {
            lappend plan [list path [lindex $item 1] $path]
        }
    }
    set plan [trunk_merge_vias $plan]
    lappend plan {*}[trunk_notch_patches $plan]
    set ::trunk_plans([$net getName]) $plan
    trunk_write_wire $net $plan
    return $missed
}

# Merge vias of one level whose pads overlap into one, joined to the other's place on both layers
# Two joins of a net can each bridge to met5 at nearly one place, and cuts closer than their spacing are shorts
# to the router's check.
proc trunk_merge_vias {plan} {
    set changed 1
    while {$changed} {
        set changed 0
        set vias [lsearch -all -index 0 $plan via]
        foreach i $vias {
            foreach j $vias {
                if {$j <= $i} continue
                lassign [lindex $plan $i] kind level ax ay
                lassign [lindex $plan $j] kind other bx by
                if {$other != $level || abs($ax - $bx) >= 1180 || abs($ay - $by) >= 1180} continue
                set points [list [list $bx $by] [list $ax $by] [list $ax $ay]]
                set plan [lreplace $plan $j $j [list path $level $points] [list path [expr {$level + 1}] $points]]
                set changed 1
                break
            }
            if {$changed} break
        }
    }
    return $plan
}

# Return the vias of a stack from a level up to met4
proc trunk_stack {level} {
    global trunk_stack_vias trunk_li1_level
    return [lrange $trunk_stack_vias [expr {$level - $trunk_li1_level}] end]
}

# Return the point at which to write a patch: a point of the net's own wire or via on its level inside the
# patch, or else its centre
# The router's check counts a patch written from a point off the net's wire as loose.
proc trunk_patch_anchor {plan level x1 y1 x2 y2} {
    set cx [expr {($x1 + $x2) / 10 * 5}]
    set cy [expr {($y1 + $y2) / 10 * 5}]
    foreach item $plan {
        lassign $item kind item_level
        if {$kind in {via stack rect}} {
            lassign $item kind item_level x y
            set on [expr {$kind eq "stack" || $item_level == $level || ($kind eq "via" && $item_level + 1 == $level)}]
            if {$on && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                return [list $x $y]
            }
        } elseif {$kind eq "path" && $item_level == $level} {
            foreach a [lrange [lindex $item 2] 0 end-1] b [lrange [lindex $item 2] 1 end] {
                lassign $a ax ay
                lassign $b bx by
                set x [expr {min(max($cx, min($ax, $bx)), max($ax, $bx))}]
                set y [expr {min(max($cy, min($ay, $by)), max($ay, $by))}]
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    return [list $x $y]
                }
            }
        }
    }

    # Else take a point where the patch overlaps the metal of a path, off its centre line
    foreach item $plan {
        lassign $item kind item_level
        if {$kind ne "path" || $item_level != $level} continue
        set half [expr {[[$::trunk_rule_object getLayerRule [[ord::get_db_tech] findRoutingLayer $level]] getWidth] / 2}]
        foreach box [trunk_path_boxes [lindex $item 2] $half] {
            lassign $box bx1 by1 bx2 by2
            set ox1 [expr {max($x1, $bx1)}]
            set oy1 [expr {max($y1, $by1)}]
            set ox2 [expr {min($x2, $bx2)}]
            set oy2 [expr {min($y2, $by2)}]
            if {$ox2 - $ox1 >= 10 && $oy2 - $oy1 >= 10} {
                return [list [expr {($ox1 + $ox2) / 10 * 5}] [expr {($oy1 + $oy2) / 10 * 5}]]
            }
        }
    }
    return [list $cx $cy]
}

# Write a plan as the net's routed wire, at the rule's widths
proc trunk_write_wire {net plan} {
    global trunk_rule_object trunk_met3_level
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach item $plan {
        lassign $item kind level
        set layer [$tech findRoutingLayer $level]
        $encoder newPath $layer ROUTED [$trunk_rule_object getLayerRule $layer]
        switch $kind {
            path {
                foreach point [lindex $item 2] {
                    $encoder addPoint {*}$point
                }
            }
            via {
                $encoder addPoint [lindex $item 2] [lindex $item 3]
                $encoder addTechVia [$tech findVia [lindex $item 4]]
            }
            rect {
                $encoder addPoint [lindex $item 2] [lindex $item 3]
                $encoder addRect -365 -165 365 165
            }
            patch {
                lassign $item kind level x1 y1 x2 y2
                lassign [trunk_patch_anchor $plan $level $x1 $y1 $x2 $y2] x y
                $encoder addPoint $x $y
                $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
            }
            stack {
                $encoder addPoint [lindex $item 2] [lindex $item 3]
                foreach via [trunk_stack $level] {
                    # Pad met3 to its least area, since the two vias' pads alone cover 0.125 um2 of the 0.24 needed
                    if {[[$via getBottomLayer] getRoutingLevel] == $trunk_met3_level && $level != $trunk_met3_level} {
                        $encoder addRect -365 -165 365 165
                    }
                    $encoder addTechVia $via
                }
            }
        }
    }
    $encoder end
}

# Write a plan as special wires of the net, the same shapes that trunk_write_wire draws
proc trunk_write_special {net plan} {
    global trunk_rule_object trunk_met3_level
    set tech [ord::get_db_tech]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $plan {
        lassign $item kind level
        set layer [$tech findRoutingLayer $level]
        switch $kind {
            path {
                set half [expr {[[$trunk_rule_object getLayerRule $layer] getWidth] / 2}]
                foreach a [lrange [lindex $item 2] 0 end-1] b [lrange [lindex $item 2] 1 end] {
                    lassign $a ax ay
                    lassign $b bx by
                    odb::dbSBox_create $swire $layer [expr {min($ax, $bx) - $half}] [expr {min($ay, $by) - $half}] \
                        [expr {max($ax, $bx) + $half}] [expr {max($ay, $by) + $half}] NONE
                }
            }
            via {
                odb::dbSBox_create $swire [$tech findVia [lindex $item 4]] [lindex $item 2] [lindex $item 3] NONE
            }
            rect {
                lassign $item kind level x y
                odb::dbSBox_create $swire $layer [expr {$x - 365}] [expr {$y - 165}] [expr {$x + 365}] [expr {$y + 165}] NONE
            }
            patch {
                lassign $item kind level x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
            stack {
                lassign $item kind level x y
                foreach via [trunk_stack $level] {
                    if {[[$via getBottomLayer] getRoutingLevel] == $trunk_met3_level && $level != $trunk_met3_level} {
                        odb::dbSBox_create $swire [$via getBottomLayer] [expr {$x - 365}] [expr {$y - 165}] \
                            [expr {$x + 365}] [expr {$y + 165}] NONE
                    }
                    odb::dbSBox_create $swire $via $x $y NONE
                }
            }
        }
    }
}

# Save the trunk plans for a later stage, which holds the trunks again while it routes
proc write_trunk_plans {file_name} {
    set channel [open $file_name w]
    foreach name [lsort [array names ::trunk_plans]] {
        puts $channel [list set ::trunk_plans($name) $::trunk_plans($name)]
    }
    close $channel
}

# Hold the trunks as special wires while the router works round them
# The router moves routed trunk wires to make way for other nets, dont_touch or not, but never special wires.
proc hold_trunk_wires {trunks} {
    if {![info exists ::trunk_rule_object]} {
        trunk_setup $trunks
    }
    foreach net $trunks {
        if {![info exists ::trunk_plans([$net getName])]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net setSpecial
        trunk_write_special $net $::trunk_plans([$net getName])
    }
}

# Give the held trunks back their routed wires
proc release_trunk_wires {trunks} {
    foreach net $trunks {
        if {![info exists ::trunk_plans([$net getName])]} continue
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        trunk_write_wire $net $::trunk_plans([$net getName])
    }
}

# Read the rule, the vias and the grid's shapes that the trunk wires need
proc trunk_setup {trunks} {
    global trunk_li1_level trunk_met1_level trunk_met2_level trunk_met3_level trunk_met4_level
    global trunk_met4_half trunk_met4_spacing trunk_stack_vias trunk_rule_object trunk_obstacle_bins
    global trunk_rule trunk_bridge_via
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set trunk_li1_level [[$tech findLayer li1] getRoutingLevel]
    set trunk_met1_level [[$tech findLayer met1] getRoutingLevel]
    set trunk_met2_level [[$tech findLayer met2] getRoutingLevel]
    set trunk_met3_level [[$tech findLayer met3] getRoutingLevel]
    set trunk_met4_level [[$tech findLayer met4] getRoutingLevel]
    set trunk_rule_object [$block findNonDefaultRule $trunk_rule]
    set met4_rule [$trunk_rule_object getLayerRule [$tech findLayer met4]]
    set trunk_met4_half [expr {[$met4_rule getWidth] / 2}]
    set trunk_met4_spacing [$met4_rule getSpacing]
    set trunk_stack_vias [lmap name {L1M1_PR M1M2_PR M2M3_PR M3M4_PR} { $tech findVia $name }]
    set trunk_bridge_via [$tech findVia M4M5_PR]
    set ::trunk_current_net ""

    # Sort the grid's shapes, and the trunks' own met4 and met5, into bins of 20 um
    array unset trunk_obstacle_bins
    array unset ::trunk_owner_bins
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    if {[$sbox getTechVia] ne "NULL"} {
                        set via [$sbox getTechVia]
                    } else {
                        set via [$sbox getBlockVia]
                    }
                    set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
                } else {
                    set levels [list [[$sbox getTechLayer] getRoutingLevel]]
                }
                foreach level $levels {
                    trunk_add_obstacle $level [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] grid
                }
            }
        }
    }
    foreach net $trunks {
        if {![info exists ::trunk_routes([$net getName])] && [$net getWire] ne "NULL"} {
            set ::trunk_routes([$net getName]) [trunk_route [$net getWire]]
        }
        if {![info exists ::trunk_routes([$net getName])]} continue
        foreach segment [lindex $::trunk_routes([$net getName]) 0] {
            lassign $segment level x1 y1 x2 y2
            if {$level < $trunk_met4_level} continue
            set half [expr {[[$trunk_rule_object getLayerRule [$tech findRoutingLayer $level]] getWidth] / 2}]
            trunk_add_obstacle $level [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]] [$net getName]
        }
    }

}

# Redraw one net, with its own boxes out of the bins, and return the count of pins that it missed
proc trunk_redraw_net {net} {
    set ::trunk_current_net [$net getName]
    trunk_remove_obstacles [$net getName]
    set missed [trunk_redraw $net]
    trunk_add_plan_obstacles [$net getName]
    return $missed
}

# Return the count of the router's markers in a check of the whole layout
proc trunk_route_markers {report} {
    check_routes $report
    set channel [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $markers
}

# Route with the trunks held as drawn in their plans, then release them
# Where a fault is left once the trunks are released, the trunks that it names are routed again with the
# others held, and may get a jog again. Their plans are dropped, so that later stages leave them to the router.
proc route_with_trunks_held {trunks route_args report} {
    hold_trunk_wires $trunks
    detailed_route {*}$route_args
    release_trunk_wires $trunks
    set markers [trunk_route_markers [file rootname $report]_drawn.rpt]
    puts "route: $markers router violations with the trunks as drawn"
    if {!$markers} return

    # Route again the trunks that a fault names, with the others still held
    set channel [open [file rootname $report]_drawn.rpt]
    set named [regexp -all -inline {net:(\S+)} [read $channel]]
    close $channel
    set named [lsort -unique [lmap {match name} $named { set name }]]
    set free [lmap net $trunks { expr {[$net getName] in $named ? $net : [continue]} }]
    set held [lmap net $trunks { expr {[$net getName] in $named ? [continue] : $net} }]
    hold_trunk_wires $held
    detailed_route {*}$route_args
    release_trunk_wires $held
    puts "route: [trunk_route_markers $report] router violations after routing [llength $free] trunks again"

    # Drop the plans of the trunks routed again
    foreach net $free {
        unset -nocomplain ::trunk_plans([$net getName])
    }
}

# Return the trunk pins over the antenna rule in a report of check_antennas, as {net instance/pin}
proc trunk_antenna_pins {report trunk_names} {
    set channel [open $report]
    set found {}
    set net ""
    set pin ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line] && $net in $trunk_names && $pin ne ""} {
            lappend found [list $net $pin]
        }
    }
    close $channel
    return [lsort -unique $found]
}

# Break the longest met4 run of a pin's met4 by a short bridge on met5, so that less met4 is joined to the
# gate while met4 stands alone
# Returns 1 if a bridge was drawn.
# Return 1 where a met4 patch of a plan spans the cut of a run between two points
proc trunk_cut_patched {plan p q} {
    lassign $p px py
    lassign $q qx qy
    set x1 [expr {min($px, $qx)}]
    set x2 [expr {max($px, $qx)}]
    set y1 [expr {min($py, $qy)}]
    set y2 [expr {max($py, $qy)}]
    foreach item $plan {
        lassign $item kind level bx1 by1 bx2 by2
        if {$kind ne "patch" || $level != $::trunk_met4_level} continue
        if {$bx1 <= $x1 && $bx2 >= $x2 && $by1 <= $y1 && $by2 >= $y2} {
            return 1
        }
    }
    return 0
}

# Return 1 where a via's pad on a level, centred at a point, keeps the rule's spacing from the grid and the other
# trunks
# A bridge via's met4 pad at 0.585 um from a met4 strap failed the trunk report where its run kept 0.6 um.
proc trunk_via_pad_clear {via x y level} {
    set spacing [[$::trunk_rule_object getLayerRule [[ord::get_db_tech] findRoutingLayer $level]] getSpacing]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] != $level} continue
        set pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {[trunk_box_clearance $level $pad $spacing] < $spacing} {
            return 0
        }
    }
    return 1
}

proc trunk_antenna_jumper {net iterm} {
    global trunk_met4_level trunk_bridge_via
    set name [$net getName]
    set ::trunk_current_net $name
    set plan $::trunk_plans($name)
    lassign [iterm_centre $iterm] px py

    # Find the met4 that the pin's stack joins, by segments
    set segments {}
    foreach item $plan {
        if {[lindex $item 0] ne "path" || [lindex $item 1] != $trunk_met4_level} continue
        foreach a [lrange [lindex $item 2] 0 end-1] b [lrange [lindex $item 2] 1 end] {
            lappend segments [list $a $b]
        }
    }
    set stack ""
    foreach item $plan {
        if {[lindex $item 0] ne "stack"} continue
        lassign $item kind level x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$stack eq "" || $distance < [lindex $stack 0]} {
            set stack [list $distance $x $y]
        }
    }
    if {$stack eq ""} {
        return 0
    }
    set component {}
    set points [list [lrange $stack 1 2]]
    set seen {}
    while {[llength $points]} {
        set points [lassign $points point]
        foreach segment $segments {
            if {$segment in $seen} continue
            lassign $segment a b
            if {![trunk_segment_covers $a $b $point $point]} continue
            lappend seen $segment
            lappend component $segment
            lappend points $a $b
        }
    }

    # Bridge the longest run of that met4 where met5 keeps clear, nearest the pin's end first, or the next longest
    # where no place on a longer run is clear
    set runs {}
    foreach segment $component {
        lassign $segment a b
        lappend runs [list [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}] $a $b]
    }
    set gap [ord::microns_to_dbu 4.0]
    foreach run [lsort -integer -decreasing -index 0 $runs] {
        lassign $run length a b
        if {$length < 4 * $gap} {
            return 0
        }
        lassign [lrange $stack 1 2] sx sy
        if {abs([lindex $b 0] - $sx) + abs([lindex $b 1] - $sy) < abs([lindex $a 0] - $sx) + abs([lindex $a 1] - $sy)} {
            lassign [list $b $a] a b
        }
        lassign $a ax ay
        lassign $b bx by
        set ux [expr {$bx > $ax ? 1 : ($bx < $ax ? -1 : 0)}]
        set uy [expr {$by > $ay ? 1 : ($by < $ay ? -1 : 0)}]
        set met5_level [expr {$trunk_met4_level + 1}]
        for {set start $gap} {$start + 2 * $gap <= $length} {incr start [ord::microns_to_dbu 1.0]} {
            set p0 [list [expr {$ax + $ux * $start}] [expr {$ay + $uy * $start}]]
            set q0 [list [expr {$ax + $ux * ($start + $gap)}] [expr {$ay + $uy * ($start + $gap)}]]
            # A cut that a patch of the net spans joins nothing apart
            if {[trunk_cut_patched $plan $p0 $q0]} continue
            # The bridge vias' met4 pads, wider than the run, keep the rule's spacing from the grid and other
            # trunks, and may stand off the run's centre line by up to 0.5 um, where their pads still cover it
            set clear 0
            foreach offset {0 50 -50 100 -100 150 -150 200 -200 250 -250 300 -300 350 -350 400 -400 450 -450 500 -500} {
                set p [list [expr {[lindex $p0 0] + $uy * $offset}] [expr {[lindex $p0 1] + $ux * $offset}]]
                set q [list [expr {[lindex $q0 0] + $uy * $offset}] [expr {[lindex $q0 1] + $ux * $offset}]]
                if {![trunk_run_clear $met5_level [list $p $q]]} continue
                set clear 1
                foreach point [list $p $q] {
                    lassign $point x y
                    if {[trunk_via_crowded $x $y] || ![trunk_via_pad_clear $trunk_bridge_via $x $y $trunk_met4_level]} {
                        set clear 0
                    }
                }
                if {$clear} break
            }
            if {!$clear} continue
            set kept {}
            foreach item $plan {
                if {[lindex $item 0] eq "path" && [lindex $item 1] == $trunk_met4_level && [lindex $item 2] in [list [list $a $b] [list $b $a]]} continue
                lappend kept $item
            }
            if {[llength $kept] == [llength $plan]} {
                break
            }
            # A via off the centre line joins its run by a short jog on met4, so that the wire meets the via's centre
            set near_leg [expr {$p eq $p0 ? [list $a $p0] : [list $a $p0 $p]}]
            set far_leg [expr {$q eq $q0 ? [list $q0 $b] : [list $q $q0 $b]}]
            lappend kept [list path $trunk_met4_level $near_leg] [list path $trunk_met4_level $far_leg] \
                [list via $trunk_met4_level {*}$p [$trunk_bridge_via getName]] \
                [list via $trunk_met4_level {*}$q [$trunk_bridge_via getName]] [list path $met5_level [list $p $q]]
            set ::trunk_plans($name) $kept
            trunk_remove_obstacles $name
            trunk_add_plan_obstacles $name
            trunk_write_wire $net $kept
            puts "trunk_wires: bridged [format %.1f [ord::dbu_to_microns $length]] um of met4 on met5 at [ord::dbu_to_microns [lindex $p 0]] [ord::dbu_to_microns [lindex $p 1]] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $name"
            return 1
        }
    }
    return 0
}
