# Clock trunk cell placement

# Return the candidate stack columns of a trunk pin, as spans {x1 x2} of offsets in dbu from the cell's origin
# A pin with its own met1 takes its stack on one of its mcons; a pin on li1 alone anywhere on an li1 shape of the
# pin at least 0.085 um inside its ends and 0.51 um inside the cell's rails, where trunk_stack_point looks too.
proc trunk_pin_columns {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] origin_x origin_y
    set cell [$inst getBBox]
    set low_y [expr {[$cell yMin] + 510}]
    set high_y [expr {[$cell yMax] - 510}]
    set cuts {}
    set spans {}
    set own_met1 0
    foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        switch [$layer getName] {
            mcon {
                set x [expr {([$rect xMin] + [$rect xMax]) / 2 - $origin_x}]
                lappend cuts [list $x $x]
            }
            met1 {
                set own_met1 1
            }
            li1 {
                set x1 [expr {[$rect xMin] + 85 - $origin_x}]
                set x2 [expr {[$rect xMax] - 85 - $origin_x}]
                set y1 [expr {max([$rect yMin] + 85, $low_y)}]
                set y2 [expr {min([$rect yMax] - 85, $high_y)}]
                if {$x1 <= $x2 && $y1 <= $y2} {
                    lappend spans [list $x1 $x2]
                }
            }
        }
    }
    if {$own_met1 && [llength $cuts]} {
        return [lsort -unique $cuts]
    }
    return $spans
}

# Return the point of a span nearest a preferred point that lies outside every forbidden interval, or nothing
# The forbidden intervals are open: a point on an interval's end is allowed.
proc trunk_free_point {span forbidden preferred} {
    lassign $span a b
    set allowed [list [list $a $b]]
    foreach interval $forbidden {
        lassign $interval f1 f2
        set next {}
        foreach piece $allowed {
            lassign $piece p1 p2
            if {$f2 <= $p1 || $f1 >= $p2} {
                lappend next $piece
                continue
            }
            if {$p1 <= $f1} {
                lappend next [list $p1 $f1]
            }
            if {$f2 <= $p2} {
                lappend next [list $f2 $p2]
            }
        }
        set allowed $next
        if {![llength $allowed]} {
            return {}
        }
    }
    set best {}
    foreach piece $allowed {
        lassign $piece p1 p2
        set x [expr {min(max($preferred, $p1), $p2)}]
        if {$best eq "" || abs($x - $preferred) < abs($best - $preferred)} {
            set best $x
        }
    }
    return $best
}

# Read the grid, the macros and the rows for the placement
proc trunk_place_setup {} {
    global trunk_place_straps trunk_place_macros trunk_place_row_spans trunk_place_row_height trunk_place_site
    set block [ord::get_db_block]
    set trunk_place_straps [grid_met4_boxes]
    set ::trunk_place_bands [lsort -integer -unique [lmap box [grid_layer_boxes met5] {
        expr {([lindex $box 1] + [lindex $box 3]) / 2}
    }]]
    set trunk_place_macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend trunk_place_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    array unset trunk_place_row_spans
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend trunk_place_row_spans([$box yMin]) [list [$box xMin] [$box xMax]]
        set trunk_place_row_height [expr {[$box yMax] - [$box yMin]}]
        set trunk_place_site [[$row getSite] getWidth]
    }
    array unset ::trunk_place_columns
    array unset ::trunk_place_held
}

# Return the forbidden intervals for a column of a net in the row at y: the met4 straps and macros near it, and
# the columns of other trunk nets within the rows that the rule keeps apart
proc trunk_forbidden {net y clearance gap rows} {
    global trunk_place_straps trunk_place_macros trunk_place_row_height
    set forbidden {}
    set y2 [expr {$y + $trunk_place_row_height}]
    foreach strap $trunk_place_straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sy1 >= $y2 || $sy2 <= $y} continue
        set centre [expr {($sx1 + $sx2) / 2}]
        lappend forbidden [list [expr {$centre - $clearance}] [expr {$centre + $clearance}]]
    }
    foreach macro $trunk_place_macros {
        lassign $macro mx1 my1 mx2 my2
        if {$my1 >= $y2 + $clearance || $my2 <= $y - $clearance} continue
        lappend forbidden [list [expr {$mx1 - $clearance}] [expr {$mx2 + $clearance}]]
    }
    for {set step -$rows} {$step <= $rows} {incr step} {
        set row_y [expr {$y + $step * $trunk_place_row_height}]
        if {![info exists ::trunk_place_columns($row_y)]} continue
        foreach column $::trunk_place_columns($row_y) {
            lassign $column x owner
            if {$owner eq $net} continue
            lappend forbidden [list [expr {$x - $gap}] [expr {$x + $gap}]]
        }
    }
    return $forbidden
}

# Return the columns of a cell's trunk pins with the cell's origin at x in the row at y, as {iterm net x}, or
# nothing if a pin has no free column
# Pins with the fewest candidates choose first, and each chosen column binds the cell's other pins too.
proc trunk_cell_columns {pins x y clearance gap rows {fixed {}}} {
    set chosen {}
    set added {}
    foreach entry $fixed {
        lassign $entry iterm net column
        if {[trunk_free_point [list $column $column] [trunk_forbidden $net $y $clearance $gap $rows] $column] eq ""} {
            foreach row_y $added {
                set ::trunk_place_columns($row_y) [lrange $::trunk_place_columns($row_y) 0 end-1]
            }
            return {}
        }
        lappend ::trunk_place_columns($y) [list $column $net]
        lappend added $y
        lappend chosen $entry
    }
    set result $chosen
    foreach pin [lsort -command trunk_pin_order $pins] {
        lassign $pin iterm net spans
        if {[lsearch -exact -index 0 $fixed $iterm] >= 0} continue
        set forbidden [trunk_forbidden $net $y $clearance $gap $rows]
        set best {}
        foreach span $spans {
            lassign $span a b
            set point [trunk_free_point [list [expr {$x + $a}] [expr {$x + $b}]] $forbidden [expr {$x + ($a + $b) / 2}]]
            if {$point ne "" && ($best eq "" || abs($point - $x - ($a + $b) / 2) < abs($best - $x - ($a + $b) / 2))} {
                set best $point
            }
        }
        if {$best eq ""} {
            set result {}
            break
        }
        lappend ::trunk_place_columns($y) [list $best $net]
        lappend added $y
        lappend result [list $iterm $net $best]
    }
    # Take the trial columns back out; the caller keeps those of the place that it takes
    foreach row_y $added {
        set ::trunk_place_columns($row_y) [lrange $::trunk_place_columns($row_y) 0 end-1]
    }
    return $result
}

proc trunk_pin_order {a b} {
    return [expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}]
}

# Return 1 if a span of the row at y lies inside the row and clear of the cells held there
proc trunk_place_free {y x1 x2} {
    if {![info exists ::trunk_place_row_spans($y)]} {
        return 0
    }
    set inside 0
    foreach row $::trunk_place_row_spans($y) {
        lassign $row row_x1 row_x2
        if {$x1 >= $row_x1 && $x2 <= $row_x2} {
            set inside 1
            break
        }
    }
    if {!$inside || ![info exists ::trunk_place_held($y)]} {
        return $inside
    }
    foreach span $::trunk_place_held($y) {
        lassign $span sx1 sx2
        if {$sx1 < $x2 && $sx2 > $x1} {
            return 0
        }
    }
    return 1
}

# Return the trunk pins of a cell as {iterm net spans}
proc trunk_cell_pins {inst trunks} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net ni $trunks} continue
        lappend pins [list $iterm [$net getName] [trunk_pin_columns $iterm]]
    }
    return $pins
}

# Return the places to try for a cell, nearest first, as {x y}: sites along its row within reach, and in the
# rows above and below
# A move by one row counts as much as reach/rows um along the row. Rows within the band of a met5 strap come
# after all others, because a pin there climbs its pad out of the band and so fences the row for other trunks.
proc trunk_place_candidates {inst reach rows} {
    global trunk_place_row_height trunk_place_site
    lassign [$inst getLocation] home_x home_y
    set row_y [[$inst getBBox] yMin]
    set row_cost [expr {$reach / max($rows, 1)}]
    set band [ord::microns_to_dbu $::trunk_place_band]
    set candidates {}
    for {set step -$rows} {$step <= $rows} {incr step} {
        set y [expr {$row_y + $step * $trunk_place_row_height}]
        if {![info exists ::trunk_place_row_spans($y)]} continue
        set centre [expr {$y + $trunk_place_row_height / 2}]
        set penalty 0
        foreach strap $::trunk_place_bands {
            if {abs($centre - $strap) < $band} {
                set penalty [expr {2 * $reach + $rows * $row_cost}]
            }
        }
        for {set dx 0} {$dx <= $reach} {incr dx $trunk_place_site} {
            foreach x [lsort -unique [list [expr {$home_x - $dx}] [expr {$home_x + $dx}]]] {
                lappend candidates [list [expr {$dx + abs($step) * $row_cost + $penalty}] $x $y]
            }
        }
    }
    return [lmap entry [lsort -integer -index 0 $candidates] { lrange $entry 1 2 }]
}

# Move a cell to a place, with the row's orientation and the cell's own mirroring across, which leaves the x
# offsets of its pins as they were
proc trunk_place_move {inst x y} {
    set block [ord::get_db_block]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $y} {
            set orient [$row getOrient]
            if {$mirrored} {
                set orient [dict get {R0 MY MX R180} $orient]
            }
            $inst setOrient $orient
            break
        }
    }
    $inst setLocation $x $y
}

# Keep a cell's place and its columns
proc trunk_place_keep {inst columns} {
    set box [$inst getBBox]
    lappend ::trunk_place_held([$box yMin]) [list [$box xMin] [$box xMax]]
    lassign [$inst getLocation] origin_x origin_y
    foreach entry $columns {
        lassign $entry iterm net x
        lappend ::trunk_place_columns([$box yMin]) [list $x $net]
        set property [odb::dbIntProperty_find $iterm trunk_column]
        if {$property ne "NULL"} {
            odb::dbProperty_destroy $property
        }
        odb::dbIntProperty_create $iterm trunk_column [expr {$x - $origin_x}]
    }
}

# Return the pin of a clock gate's output, and the inverter that it alone drives, or nothing
proc trunk_gate_pair {gate} {
    foreach iterm [$gate getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] != 1} continue
        set driver [[lindex $loads 0] getInst]
        if {[regexp {__(clkinv|inv)_[0-9]+$} [[$driver getMaster] getName]]} {
            return [list $iterm [lindex $loads 0]]
        }
    }
    return {}
}

# Place a clock gate and its inverter: the gate at a place with free columns, the inverter in the row above or
# below, with its input's column within half a site of the gate output's column
proc trunk_place_pair {gate driver gate_out driver_in trunks reach rows clearance gap column_rows} {
    global trunk_place_row_height trunk_place_site
    set gate_pins [trunk_cell_pins $gate $trunks]
    set driver_pins [trunk_cell_pins $driver $trunks]
    set net [[$gate_out getNet] getName]
    set in_spans [lindex [lsearch -inline -exact -index 0 $driver_pins $driver_in] 2]

    # Offer the gate output only the columns that an input column of the inverter can meet exactly: sites are
    # whole, so those lie at the offsets that match the inverter's pin offsets on the site grid
    set residues [lsort -unique [lmap span $in_spans { expr {[lindex $span 0] % $trunk_place_site} }]]
    set out_index [lsearch -exact -index 0 $gate_pins $gate_out]
    set points {}
    foreach span [lindex $gate_pins $out_index 2] {
        lassign $span a b
        foreach residue $residues {
            for {set p [expr {$a + ($residue - $a) % $trunk_place_site}]} {$p <= $b} {incr p $trunk_place_site} {
                lappend points [list $p $p]
            }
        }
    }
    if {[llength $points]} {
        lset gate_pins $out_index 2 [lsort -unique $points]
    }
    set driver_box [$driver getBBox]
    lassign [$driver getLocation] driver_x driver_y
    set driver_left [expr {[$driver_box xMin] - $driver_x}]
    set driver_width [expr {[$driver_box xMax] - [$driver_box xMin]}]
    set gate_box [$gate getBBox]
    lassign [$gate getLocation] gate_x gate_y
    set gate_left [expr {[$gate_box xMin] - $gate_x}]
    set gate_width [expr {[$gate_box xMax] - [$gate_box xMin]}]
    foreach place [trunk_place_candidates $gate $reach $rows] {
        lassign $place x y
        if {![trunk_place_free $y [expr {$x + $gate_left}] [expr {$x + $gate_left + $gate_width}]]} continue
        set gate_columns [trunk_cell_columns $gate_pins $x $y $clearance $gap $column_rows]
        if {![llength $gate_columns]} continue
        set column [lindex [lsearch -inline -exact -index 0 $gate_columns $gate_out] 2]
        foreach step {1 -1} {
            set dy [expr {$y + $step * $trunk_place_row_height}]
            # Driver origins whose input column meets the gate output's column
            set tries {}
            foreach span $in_spans {
                lassign $span a b
                set low [expr {$column - $b}]
                set high [expr {$column - $a}]
                set first [expr {int(floor(($low - 200) / double($trunk_place_site))) * $trunk_place_site}]
                for {set dx $first} {$dx <= $high + 200} {incr dx $trunk_place_site} {
                    set in_column [expr {min(max($column, $dx + $a), $dx + $b)}]
                    if {abs($in_column - $column) <= 230} {
                        lappend tries [list $dx $in_column]
                    }
                }
            }
            foreach try $tries {
                lassign $try dx in_column
                if {![trunk_place_free $dy [expr {$dx + $driver_left}] [expr {$dx + $driver_left + $driver_width}]]} continue
                # The gate's columns are kept for the trial of the driver
                foreach entry $gate_columns {
                    lappend ::trunk_place_columns($y) [list [lindex $entry 2] [lindex $entry 1]]
                }
                set driver_columns [trunk_cell_columns $driver_pins $dx $dy $clearance $gap $column_rows \
                    [list [list $driver_in $net $in_column]]]
                set ::trunk_place_columns($y) [lrange $::trunk_place_columns($y) 0 end-[llength $gate_columns]]
                if {![llength $driver_columns]} continue
                trunk_place_move $gate $x $y
                trunk_place_keep $gate $gate_columns
                trunk_place_move $driver $dx $dy
                trunk_place_keep $driver $driver_columns
                return 1
            }
        }
    }
    return 0
}

# Place every clock trunk cell by the column rule, and lock it
# Each trunk pin needs a column clearance um from every met4 strap's centre and the macros, and gap um from the
# column of any other trunk within column_rows rows. Each chosen column stays on its pin as the property
# trunk_column, an offset from the cell's origin, for the drawing stage. Returns the count of cells that found
# no place within reach, which stay where they were.
proc place_trunk_cells {trunks reach_um rows clearance_um gap_um column_rows} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set clearance [ord::microns_to_dbu $clearance_um]
    set gap [ord::microns_to_dbu $gap_um]
    trunk_place_setup
    set cells [trunk_cells $trunks]

    # Hold the fixed cells where they stand, with a site of padding beside each padded cell
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed] || $inst in $cells} continue
        set box [$inst getBBox]
        set pad [expr {[[$inst getMaster] getName] in $::padded_cells ? $::trunk_place_site : 0}]
        lappend ::trunk_place_held([$box yMin]) [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
    }

    # Pair each clock gate with the inverter that its output drives
    set pairs {}
    array set paired {}
    foreach inst $cells {
        if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
        set pair [trunk_gate_pair $inst]
        if {![llength $pair] || [[lindex $pair 1] getInst] ni $cells} continue
        lappend pairs [list $inst {*}$pair]
        set paired($inst) 1
        set paired([[lindex $pair 1] getInst]) 1
    }

    # Place the pairs first, then the other cells, each at the nearest place where every trunk pin has a column
    set moved 0
    set stuck {}
    set pair_count 0
    foreach pair $pairs {
        lassign $pair gate gate_out driver_in
        set driver [$driver_in getInst]
        set before [concat [$gate getLocation] [$driver getLocation]]
        if {[trunk_place_pair $gate $driver $gate_out $driver_in $trunks $reach $rows $clearance $gap $column_rows]} {
            incr pair_count
            if {[concat [$gate getLocation] [$driver getLocation]] ne $before} {
                incr moved 2
            }
            continue
        }
        unset paired($gate) paired($driver)
        puts "cts: no place within reach pairs [$gate getName] with [$driver getName]"
    }
    foreach inst $cells {
        if {[info exists paired($inst)]} continue
        set pins [trunk_cell_pins $inst $trunks]
        set box [$inst getBBox]
        lassign [$inst getLocation] home_x home_y
        set left [expr {[$box xMin] - $home_x}]
        set width [expr {[$box xMax] - [$box xMin]}]
        set placed 0
        foreach place [trunk_place_candidates $inst $reach $rows] {
            lassign $place x y
            if {![trunk_place_free $y [expr {$x + $left}] [expr {$x + $left + $width}]]} continue
            set columns [trunk_cell_columns $pins $x $y $clearance $gap $column_rows]
            if {![llength $columns] && [llength $pins]} continue
            if {$x != $home_x || $y != $home_y} {
                trunk_place_move $inst $x $y
                incr moved
            }
            trunk_place_keep $inst $columns
            set placed 1
            break
        }
        if {!$placed} {
            # Without a column, the cell still takes the nearest free place, so that no trunk cell is left on
            # another cell
            lappend stuck [$inst getName]
            foreach place [trunk_place_candidates $inst $reach $rows] {
                lassign $place x y
                if {![trunk_place_free $y [expr {$x + $left}] [expr {$x + $left + $width}]]} continue
                if {$x != $home_x || $y != $home_y} {
                    trunk_place_move $inst $x $y
                    incr moved
                }
                break
            }
            set box [$inst getBBox]
            lappend ::trunk_place_held([$box yMin]) [list [$box xMin] [$box xMax]]
        }
    }

    # Lock every trunk cell where it now stands
    foreach inst $cells {
        $inst setPlacementStatus LOCKED
    }
    puts "cts: placed [llength $cells] clock trunk cells by the column rule, $pair_count gate pairs, $moved moved,\
        [llength $stuck] without a free column"
    foreach name $stuck {
        puts "cts: no place within $reach_um um and $rows rows gives $name a free column at every trunk pin"
    }
    return [llength $stuck]
}
