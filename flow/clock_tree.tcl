# Clock tree procedures

# Return the centre of a port's pin in microns
proc pin_centre {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc core_centre_x {} {
    set core [[ord::get_db_block] getCoreArea]
    return [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
}

# Return the net that an instance of the timer drives
proc output_net {inst} {
    return [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

# Return the instance of the timer for a database instance
proc timer_inst {inst} {
    return [sta::db_to_sta_inst $inst]
}

# Put a buffer on a clock port, just inside the core beside its pin
proc buffer_port {port cell} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [pin_centre $port] x y
    set x [expr {max($x, [ord::dbu_to_microns [$core xMin]]) + 2.0}]
    set buffer [insert_buffer -net $port -buffer_cell $cell -location [list $x $y] \
        -buffer_name ${port}_port -net_name ${port}_tree]
    puts "cts: $port buffered by [get_full_name $buffer] at [format {%.1f %.1f} $x $y]"
    return $buffer
}

# Return the middle of the gap between macros, on a line across the core, that lies nearest the core centre
proc channel_nearest_centre {y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set line [ord::microns_to_dbu $y]
    set spans {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] <= $line && [$box yMax] >= $line} {
            lappend spans [list [$box xMin] [$box xMax]]
        }
    }
    set edge [$core xMin]
    set gaps {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {$left > $edge} {
            lappend gaps [list $edge $left]
        }
        set edge [expr {max($edge, $right)}]
    }
    lappend gaps [list $edge [$core xMax]]
    set centre [ord::microns_to_dbu [core_centre_x]]
    set best ""
    foreach gap $gaps {
        set middle [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
        if {$best eq "" || abs($middle - $centre) < abs($best - $centre)} {
            set best $middle
        }
    }
    return [ord::dbu_to_microns $best]
}

# Return 1 for a buffer or inverter master
proc is_repeater {master} {
    return [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [$master getName]]
}

# Return the flip-flops whose data pins the read data of an SRAM port reaches, through buffers and inverters
proc capture_flops {macro port} {
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![regexp "^dout$port\\\[" [[$iterm getMTerm] getName]]} continue
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {[$cell findITerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
                    lappend flops $cell
                } elseif {[is_repeater [$cell getMaster]]} {
                    foreach out [$cell getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend nets [$out getNet]
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $flops]
}

# Return the place of a point on a macro's outline, measured along it from the south-west corner
proc outline_position {box x y} {
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max($x, [$box xMin]), [$box xMax]) - [$box xMin]}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax]) - [$box yMin]}]
    set distances [list [expr {$y}] west [expr {$height - $y}] north [expr {$x}] south [expr {$width - $x}] east]
    switch -- [lindex [lsort -integer -stride 2 -index 0 $distances] 1] {
        south { return [expr {$x}] }
        east { return [expr {$width + $y}] }
        north { return [expr {2 * $width + $height - $x}] }
        west { return [expr {2 * $width + 2 * $height - $y}] }
    }
}

# Return the point just outside a macro's outline at a place along it
proc outline_point {box position step} {
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {$position < $width} {
        return [list [expr {[$box xMin] + $position}] [expr {[$box yMin] - $step}]]
    } elseif {$position < $width + $height} {
        return [list [expr {[$box xMax] + $step}] [expr {[$box yMin] + $position - $width}]]
    } elseif {$position < 2 * $width + $height} {
        return [list [expr {[$box xMax] - ($position - $width - $height)}] [expr {[$box yMax] + $step}]]
    }
    return [list [expr {[$box xMin] - $step}] [expr {[$box yMax] - ($position - 2 * $width - $height)}]]
}

# Return 1 for a net driven by a tie cell
proc tied_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Return the clock nets that reach SRAM clock pins
proc sram_leaf_nets {} {
    set nets {}
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {[regexp {^clk} [[$iterm getMTerm] getName]] && $net ne "NULL" && ![tied_net $net]} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

# Return the cell that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Return the clock gate above an SRAM port's parent inverter, given the parent's output net, or NULL
proc sram_port_gate_driver {parent_net} {
    set parent [net_driver $parent_net]
    if {$parent eq "NULL" || [$parent findITerm A] eq "NULL" || [[$parent findITerm A] getNet] eq "NULL"} {
        return NULL
    }
    set gate [net_driver [[$parent findITerm A] getNet]]
    if {$gate ne "NULL" && [string match *dlclkp* [[$gate getMaster] getName]]} {
        return $gate
    }
    return NULL
}

# Stop unless each clocked SRAM port and its capture flip-flops hang on leaves of their own under one parent and its capture flip-flops hang on leaves of their own under one parent
proc check_sram_leaves {} {
    set faults 0
    set ports 0
    set gated_ports 0
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach port {0 1} {
            set clock_pin [$macro findITerm clk$port]
            set net [$clock_pin getNet]
            if {$net eq "NULL" || [tied_net $net]} continue
            incr ports
            set loads [list $clock_pin {*}[lmap flop [capture_flops $macro $port] { $flop findITerm CLK }]]
            set leaf_nets [lsort -unique [lmap iterm $loads { $iterm getNet }]]
            set leaves [lmap leaf_net $leaf_nets { net_driver $leaf_net }]
            set parent_nets [lsort -unique [lmap leaf $leaves { [$leaf findITerm A] getNet }]]
            set name "[$macro getName] port $port"
            if {"NULL" in $leaves || ![llength $parent_nets] || "NULL" in $parent_nets} {
                puts "checks: $name has a clock pin or capture flip-flop without a leaf"
                incr faults
                continue
            }
            if {[llength $parent_nets] != 1} {
                puts "checks: the leaves of $name hang on [llength $parent_nets] parents"
                incr faults
                continue
            }
            # A gated port's input registers may have leaves of their own under the same parent
            set gated [expr {[sram_port_gate_driver [lindex $parent_nets 0]] ne "NULL"}]
            if {$gated} {
                set leaves [lmap iterm [[lindex $parent_nets 0] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
                set leaf_nets {}
                foreach leaf $leaves {
                    foreach iterm [$leaf getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                            lappend leaf_nets [$iterm getNet]
                        }
                    }
                }
            }
            set parent_loads [expr {[llength [[lindex $parent_nets 0] getITerms]] - 1}]
            if {$parent_loads != [llength $leaves]} {
                puts "checks: the parent of $name drives $parent_loads pins, its leaves are [llength $leaves]"
                incr faults
            }
            set sinks 0
            set others 0
            foreach leaf_net $leaf_nets {
                incr sinks [expr {[llength [$leaf_net getITerms]] - 1}]
                foreach iterm [$leaf_net getITerms] {
                    if {[$iterm isInputSignal] && $iterm ni $loads} {
                        incr others
                        if {[[$iterm getInst] findITerm CLK] ne $iterm} {
                            puts "checks: a leaf of $name drives [[$iterm getInst] getName], not a register"
                            incr faults
                        }
                    }
                }
            }
            if {$gated} {
                incr sinks -$others
                incr gated_ports
                set gate_net [[[net_driver [lindex $parent_nets 0]] findITerm A] getNet]
                if {[llength [$gate_net getITerms]] != 2} {
                    puts "checks: the clock gate of $name drives more than its parent"
                    incr faults
                }
            }
            if {$sinks != [llength $loads]} {
                puts "checks: the leaves of $name drive $sinks pins, its clock pin and capture flip-flops are [llength $loads]"
                incr faults
            }
        }
    }
    if {$faults} {
        error "$faults SRAM leaf faults"
    }
    puts "checks: each of $ports clocked SRAM ports has leaves of its own under one parent, $gated_ports of them under a clock gate"
}

# Put a buffer at each SRAM input pin of the given buses that a signal drives
proc buffer_sram_pins {buses cell} {
    set buffers {}
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set count 0
        foreach iterm [$macro getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![regexp {^([a-z0-9]+)\[} $name -> bus] || $bus ni $buses} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [string match *conb* [[$driver getMaster] getName]]} continue
            set box [$iterm getBBox]
            set buffer [insert_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] -buffer_cell $cell \
                -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
                -buffer_name sram_pin -net_name sram_pin]
            lappend buffers $buffer
            incr count
        }
        puts "cts: [$macro getName] has $count limited pins buffered"
    }
    return $buffers
}

# Report setup and hold of each scene
proc report_scenes {when} {
    foreach {scene corner library} $::scene_corners {
        puts [format "timing: %-26s %-8s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $when $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# Return the most buffers and inverters, and the most clock gates, between a clock net and a register or macro
proc clock_depth {net} {
    set most {0 0}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set master [$cell getMaster]
        set repeater [is_repeater $master]
        set gate [string match *dlclkp* [$master getName]]
        if {!$repeater && !$gate} continue
        foreach out [$cell getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lassign [clock_depth [$out getNet]] buffers gates
                set most [list [expr {max([lindex $most 0], $buffers + $repeater)}] [expr {max([lindex $most 1], $gates + $gate)}]]
            }
        }
    }
    return $most
}

# Report the buffer levels of each clock tree
# The limit is held by the clock report after routing, so that a deeper tree still reaches routing.
proc report_buffer_levels {} {
    foreach port {clk ring_clk} {
        lassign [clock_depth [[[ord::get_db_block] findBTerm $port] getNet]] buffers gates
        puts "cts: $port reaches its sinks through at most $buffers buffer levels and $gates clock gates"
    }
}

# Split points {x y item} in two across their longer side, until no group holds more than most points or
# spans more than span dbu, or for exactly depth halvings when depth is given
# Groups by count are halved at the median point. Groups by depth are halved at the middle of their extent, so
# that each net of an upper level spans about the same area and carries about the same wire.
proc split_points {points most span {depth -1}} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$depth == 0 || ($depth < 0 && [llength $points] <= $most && max($width, $height) <= $span) || [llength $points] < 2} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    if {$depth > 0} {
        set values [expr {$axis ? $ys : $xs}]
        set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
        set half [llength [lmap point $sorted { if {[lindex $point $axis] < $middle} { set point } else continue }]]
        set half [expr {min(max($half, 1), [llength $sorted] - 1)}]
    }
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $most $span [expr {$depth - 1}]] \
        [split_points [lrange $sorted $half end] $most $span [expr {$depth - 1}]]]
}

# Return a point moved out of any macro and its halo, to the nearest edge
proc clear_of_macros {x y halo} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set left [expr {[$box xMin] - $halo}]
        set right [expr {[$box xMax] + $halo}]
        set bottom [expr {[$box yMin] - $halo}]
        set top [expr {[$box yMax] + $halo}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# Return the centre of an instance pin as {x y} in dbu
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive each group of pins on a net from a new buffer at the group's centre, and return the new buffers
proc buffer_groups {groups cell name halo} {
    set buffers {}
    foreach group $groups {
        set xs [lmap point $group { lindex $point 0 }]
        set ys [lmap point $group { lindex $point 1 }]
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
        lassign [clear_of_macros $x $y $halo] x y
        set pins [lmap point $group { sta::db_to_sta_pin [lindex $point 2] }]
        lappend buffers [insert_buffer -load_pins $pins -buffer_cell $cell \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_out]
    }
    return $buffers
}

# Return the input pins of buffers as points
proc input_points {buffers} {
    return [lmap buffer $buffers {
        set iterm [[sta::sta_to_db_inst $buffer] findITerm A]
        list {*}[iterm_centre $iterm] $iterm
    }]
}

# Place a cell with its input on a net, and return it with the new net that it drives
proc add_driver {master_name name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm Y]
    }
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    $output connect $net
    return [list $inst $net]
}

# Move instance pins onto another net
proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Return the place on a macro outline from which the farthest of some places along it is nearest
proc outline_best {box places} {
    set perimeter [expr {2 * ([$box dx] + [$box dy])}]
    set best ""
    for {set position 0} {$position < $perimeter} {incr position [ord::microns_to_dbu 5.0]} {
        set farthest 0
        foreach place $places {
            set along [expr {abs($place - $position)}]
            set farthest [expr {max($farthest, min($along, $perimeter - $along))}]
        }
        if {$best eq "" || $farthest < $best} {
            set best $farthest
            set chosen $position
        }
    }
    return $chosen
}

# Drive an SRAM port's clock pin and capture flip-flops through parallel leaves under one parent beside that face
# Wires cannot cross the macro below met5, so each leaf stands on the outline nearest its share of the pins,
# and the parent at the place nearest its leaves.
proc sram_port_group {macro port root cell per_leaf} {
    set clock_pin [$macro findITerm clk$port]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $root} {
        return {}
    }
    set loads [list $clock_pin]
    foreach flop [capture_flops $macro $port] {
        if {[[$flop findITerm CLK] getNet] ne $root} {
            error "capture flip-flop [$flop getName] of [$macro getName] is not clocked from the clk root"
        }
        lappend loads [$flop findITerm CLK]
    }
    set box [$macro getBBox]
    set entries [lsort -integer -index 0 [lmap iterm $loads {
        lassign [iterm_centre $iterm] x y
        list [outline_position $box $x $y] $iterm
    }]]
    set count [expr {int(ceil([llength $entries] / double($per_leaf)))}]
    set size [expr {int(ceil([llength $entries] / double($count)))}]
    set groups {}
    for {set first 0} {$first < [llength $entries]} {incr first $size} {
        lappend groups [lrange $entries $first [expr {$first + $size - 1}]]
    }
    set places [lmap group $groups { outline_best $box [lmap entry $group { lindex $entry 0 }] }]

    set name [string map {. _ [ _ ] _} [$macro getName]]_port$port
    lassign [outline_point $box [outline_best $box $places] [ord::microns_to_dbu 12.0]] x y
    lassign [add_driver $cell ${name}_clock_parent [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $root] parent parent_net
    set cells [list $parent]
    foreach group $groups place $places {
        lassign [outline_point $box $place [ord::microns_to_dbu 6.0]] x y
        lassign [add_driver $cell ${name}_clock_leaf[llength $cells] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $parent_net] leaf leaf_net
        move_loads [lmap entry $group { lindex $entry 1 }] $leaf_net
        lappend cells $leaf
    }
    puts "cts: [$macro getName] port $port, its clock pin and [expr {[llength $loads] - 1}] capture flip-flops on [llength $groups] leaves under [$parent getName]"
    return $cells
}

# Return the clock gate that drives an SRAM port's clock pin, or NULL for a port clocked from the tree
proc sram_port_gate {macro port} {
    set clock_pin [$macro findITerm clk$port]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return NULL
    }
    set driver [net_driver [$clock_pin getNet]]
    if {$driver ne "NULL" && [string match *dlclkp* [[$driver getMaster] getName]]} {
        return $driver
    }
    return NULL
}

# Drive a gated SRAM port through its gate, a parent inverter beside it and parallel leaves along the face
# The gate stands where the parent of an ungated port would, so its clock pin, input registers and capture
# flip-flops all hang on sibling leaves of one parent, and the half-cycle read path sees only their skew.
proc sram_gate_group {macro port cell leaf_cell gate_cell per_leaf} {
    set gate [sram_port_gate $macro $port]
    if {$gate eq "NULL"} {
        return {}
    }
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
    set gated_net [[$gate findITerm GCLK] getNet]
    set clock_pin [$macro findITerm clk$port]
    set loads {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {$iterm ne $clock_pin && [[$iterm getInst] findITerm CLK] ne $iterm} {
            error "the clock gate [$gate getName] of [$macro getName] port $port drives [[$iterm getInst] getName], not a register"
        }
        lappend loads $iterm
    }
    set captures [capture_flops $macro $port]
    foreach flop $captures {
        if {[[$flop findITerm CLK] getNet] ne $gated_net} {
            error "capture flip-flop [$flop getName] of [$macro getName] is not on its port's clock gate"
        }
    }
    set box [$macro getBBox]
    set entries [lsort -integer -index 0 [lmap iterm $loads {
        lassign [iterm_centre $iterm] x y
        list [outline_position $box $x $y] $iterm
    }]]

    set count [expr {int(ceil([llength $entries] / double($per_leaf)))}]
    set size [expr {int(ceil([llength $entries] / double($count)))}]
    set groups {}
    for {set first 0} {$first < [llength $entries]} {incr first $size} {
        lappend groups [lrange $entries $first [expr {$first + $size - 1}]]
    }
    set places [lmap group $groups { outline_best $box [lmap entry $group { lindex $entry 0 }] }]

    # Place the gate and its parent where the parent of an ungated port would stand
    set name [string map {. _ [ _ ] _} [$macro getName]]_port$port
    lassign [outline_point $box [outline_best $box $places] [ord::microns_to_dbu 12.0]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set gate_box [$gate getBBox]
    lassign [add_driver $cell ${name}_clock_parent [ord::dbu_to_microns [$gate_box xMax]] [ord::dbu_to_microns $y] $gated_net] parent parent_net
    set cells [list $parent]
    foreach group $groups place $places {
        lassign [outline_point $box $place [ord::microns_to_dbu 6.0]] x y
        lassign [add_driver $leaf_cell ${name}_clock_leaf[llength $cells] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $parent_net] leaf leaf_net
        move_loads [lmap entry $group { lindex $entry 1 }] $leaf_net
        lappend cells $leaf
    }
    puts "cts: [$macro getName] port $port, its clock pin, [llength $captures] capture and [expr {[llength $loads] - [llength $captures] - 1}] input flip-flops on [llength $groups] leaves under [$parent getName] and [$gate getName]"
    return $cells
}

# Drive a clock port from an inverter at its pin, repeat it by inverters to a point, and move all of the port's
# loads to the far end
# The inverters make pairs with the one at the pin, so the far end has the port's own polarity.
proc build_spine {port cell step to_x to_y} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [pin_centre $port] from_x from_y
    set from_x [expr {max($from_x, [ord::dbu_to_microns [$core xMin]]) + 2.0}]
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads [$net getITerms]
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int(ceil($length / $step))}]
    if {$count % 2 == 0} {
        incr count
    }
    lassign [add_driver $cell ${port}_port $from_x $from_y $net] driver net
    set cells [list $driver]
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$from_x + ($to_x - $from_x) * $index / double($count)}]
        set y [expr {$from_y + ($to_y - $from_y) * $index / double($count)}]
        lassign [add_driver $cell ${port}_spine$index $x $y $net] inst net
        lappend cells $inst
    }
    move_loads $loads $net
    puts "cts: $port drives an inverter at its pin and [expr {[llength $cells] - 1}] more over [format %.0f $length] um to [format {%.0f %.0f} $to_x $to_y]"
    return [list $cells $net]
}

# Return the buffers, inverters and clock gates of the clock networks, and the nets that they drive
proc clock_network {} {
    set cells {}
    set nets {}
    foreach port {clk ring_clk} {
        set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                set master [$cell getMaster]
                if {![is_repeater $master] && ![string match *dlclkp* [$master getName]]} continue
                if {[string match *dlclkp* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
                lappend cells $cell
                foreach out [$cell getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return [list [lsort -unique $cells] [lsort -unique $nets]]
}
