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

# Drive each gate's registers through an inverter beside the gate and inverter leaves of their own, grouped as
# the clk leaves are
# A gate that drove its leaves itself gave them 1.18 ns edges at the slow corner as sdlclkp_1 and 0.91 ns as
# sdlclkp_4, and a clkbuf_16 driver and leaves cost 0.4 to 0.5 ns a stage there.
proc gate_leaves {cell gate_cell} {
    global leaf_most leaf_span macro_halo
    set cells {}
    set halo [ord::microns_to_dbu [expr {$macro_halo + 4.0}]]
    set gate_master [[ord::get_db] findMaster $gate_cell]
    set index 0
    foreach gate [clock_gates] {
        $gate swapMaster $gate_master
        set gclk [[$gate findITerm GCLK] getNet]
        set loads [lmap iterm [$gclk getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        set box [$gate getBBox]
        lassign [add_driver $cell gate_driver$index [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]] $gclk] driver driver_net
        lappend cells $driver
        set points [lmap iterm $loads { list {*}[iterm_centre $iterm] $iterm }]
        foreach group [split_points $points $leaf_most [ord::microns_to_dbu $leaf_span]] {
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
    puts "cts: [llength [clock_gates]] clock gates drive their registers through [llength $cells] inverters"
    return $cells
}
