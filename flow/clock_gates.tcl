# Clock gates

# Return the clock gate instances of the kit's sdlclkp
proc clock_gates {} {
    return [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
        set inst
    }]
}

# Return the cells that a gate's output reaches through buffers
proc gated_cells {gate} {
    set cells {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$cell getMaster] getName]]} {
                lappend nets [[$cell findITerm X] getNet]
            } else {
                lappend cells $cell
            }
        }
    }
    return $cells
}

# Return the median of a list of numbers
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Move each clock gate to the middle of the registers it clocks
# The placer pulls a gate towards the logic of its enable, up to 1.7 mm from its registers, and the tree
# below it then needs extra levels to reach them.
proc place_clock_gates {} {
    set moved 0
    foreach gate [clock_gates] {
        set cells [gated_cells $gate]
        if {![llength $cells]} {
            error "clock gate [$gate getName] clocks nothing"
        }
        set xs [lmap cell $cells { lindex [$cell getLocation] 0 }]
        set ys [lmap cell $cells { lindex [$cell getLocation] 1 }]
        lassign [$gate getLocation] old_x old_y
        set x [median $xs]
        set y [median $ys]
        $gate setLocation $x $y
        set distance [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
        set spread [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        puts [format "place: clock gate %s moved %.0f um to its %d registers, which span %.0f um" [$gate getName] $distance [llength $cells] $spread]
        incr moved
    }
    puts "place: $moved clock gates placed among their registers"
}

# Return the free area of a box, without the macros and their halo
proc free_area {x1 y1 x2 y2 halo} {
    set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set dx [expr {min($x2, [$box xMax] + $halo) - max($x1, [$box xMin] - $halo)}]
        set dy [expr {min($y2, [$box yMax] + $halo) - max($y1, [$box yMin] - $halo)}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area - double($dx) * $dy}]
        }
    }
    return $area
}

# Give each clock gate whose registers spread wider than span um a region round their median, sized for their
# area at the given density, and put the gate and its registers in it
# Macros and their halo take no area of the region, which grows until the registers fit. Gates whose registers
# already belong to a group (the ring region) or are fixed (the SRAM port flip-flops) are left out. Returns each
# region with its group.
proc gate_regions {span_um density halo_um} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set halo [ord::microns_to_dbu $halo_um]

    # Find the gates whose registers spread too wide, with the room that they need
    set families {}
    foreach gate [clock_gates] {
        set cells [gated_cells $gate]
        set flops [lmap cell $cells { expr {[[$cell getMaster] isBlock] ? [continue] : $cell} }]
        if {[llength $flops] != [llength $cells] || ![llength $flops]} continue
        if {[llength [lmap cell $flops { expr {[$cell getGroup] ne "NULL" || [$cell isFixed] ? $cell : [continue]} }]]} continue
        set xs [lmap cell $flops { lindex [$cell getLocation] 0 }]
        set ys [lmap cell $flops { lindex [$cell getLocation] 1 }]
        set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$spread <= [ord::microns_to_dbu $span_um]} continue
        set need 0.0
        foreach cell [concat $flops [list $gate]] {
            set need [expr {$need + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight] / $density}]
        }
        set family [regsub {(.*)\\?\[[0-9]+\\?\]} [$gate getName] {\1[]}]
        dict lappend families $family [list $gate $flops [median $xs] [median $ys] $need $spread]
    }

    # Lay the regions of one family, such as the words of a delay line, side by side round their centroid
    # Each word's registers spread over the whole line, so regions round each median fell on one spot, and the
    # line's 31 gates stood within 25 x 80 um, where the trunk drawing left their trunks open (layout L19c).
    set regions {}
    foreach family [dict keys $families] {
        set members [dict get $families $family]
        set count [llength $members]
        set side [expr {int(sqrt([tcl::mathfunc::max {*}[lmap member $members { lindex $member 4 }]]))}]
        set centre_x [expr {round([::tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / double($count))}]
        set centre_y [expr {round([::tcl::mathop::+ {*}[lmap member $members { lindex $member 3 }]] / double($count))}]
        set columns [expr {int(ceil(sqrt($count)))}]
        set rows [expr {int(ceil($count / double($columns)))}]
        set sorted [lsort -integer -index 3 $members]
        set index 0
        foreach member $sorted {
            lassign $member gate flops x y need spread
            if {$count > 1} {
                set row [expr {$index / $columns}]
                set column [expr {$index % $columns}]
                set x [expr {$centre_x + round(($column - ($columns - 1) / 2.0) * $side)}]
                set y [expr {$centre_y + round(($row - ($rows - 1) / 2.0) * $side)}]
            }
            incr index
            set half [expr {int(sqrt($need) / 2)}]
            while 1 {
                set x1 [expr {max([$core xMin], $x - $half)}]
                set y1 [expr {max([$core yMin], $y - $half)}]
                set x2 [expr {min([$core xMax], $x + $half)}]
                set y2 [expr {min([$core yMax], $y + $half)}]
                if {[free_area $x1 $y1 $x2 $y2 $halo] >= $need} break
                set half [expr {$half + [ord::microns_to_dbu 10.0]}]
            }
            set name [string map {. _ [ _ ] _ \\ {}} [$gate getName]]_region
            set region [odb::dbRegion_create $block $name]
            odb::dbBox_create $region $x1 $y1 $x2 $y2
            set group [odb::dbGroup_create $region $name]
            foreach cell [concat $flops [list $gate]] {
                $group addInst $cell
            }
            lappend regions [list $region $group]
            puts [format "place: clock gate %s and its %d registers, which spread over %.0f um, kept in %.0f x %.0f um at %.0f %.0f" \
                [$gate getName] [llength $flops] [ord::dbu_to_microns $spread] [ord::dbu_to_microns [expr {$x2 - $x1}]] \
                [ord::dbu_to_microns [expr {$y2 - $y1}]] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
        }
    }
    puts "place: [llength $regions] clock gates get a region for their registers"
    return $regions
}

# Drive each gate's registers through an inverter beside the gate and inverter leaves of their own, grouped as
# the clk leaves are
# A gate that drove its leaves itself gave them 1.18 ns edges at the slow corner as sdlclkp_1 and 0.91 ns as
# sdlclkp_4, and a clkbuf_16 driver and leaves cost 0.4 to 0.5 ns a stage there.
proc gate_leaves {cell gate_cell {skip {}}} {
    global leaf_most leaf_span macro_halo
    set cells {}
    set halo [ord::microns_to_dbu [expr {$macro_halo + 4.0}]]
    set gate_master [[ord::get_db] findMaster $gate_cell]
    set index 0
    set gates [lmap gate [clock_gates] { expr {$gate in $skip ? [continue] : $gate} }]
    foreach gate $gates {
        $gate swapMaster $gate_master
        set gclk [[$gate findITerm GCLK] getNet]
        set loads [lmap iterm [$gclk getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set box [$gate getBBox]
        set points [lmap iterm $loads { list {*}[iterm_centre $iterm] $iterm }]
        set groups [split_points $points $leaf_most [ord::microns_to_dbu $leaf_span]]

        lassign [add_driver $cell gate_driver$index [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] $gclk] driver driver_net
        lappend cells $driver
        foreach group $groups {
            set xs [lmap point $group { lindex $point 0 }]
            set ys [lmap point $group { lindex $point 1 }]
            set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
            set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
            lassign [clear_of_macros $x $y $halo] x y
            lassign [add_driver $cell gate_leaf$index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $driver_net] leaf leaf_net
            move_loads [lmap point $group { lindex $point 2 }] $leaf_net
            lappend cells $leaf
            incr index
        }
    }
    puts "cts: [llength $gates] clock gates drive their registers through [llength $cells] inverters"
    return $cells
}
