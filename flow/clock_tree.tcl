# Clock tree helpers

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

# Return the flip-flops whose data pins an SRAM's read data reaches, through buffers and inverters
proc capture_flops {macro} {
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![regexp {^dout} [[$iterm getMTerm] getName]]} continue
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

# Drive an SRAM's clock pins and its capture flip-flops from one leaf buffer beside the macro
# Wires cannot cross the macro below met5, so the buffer stands at the place on the outline from which the
# farthest load is nearest, going round the macro.
proc sram_leaf {macro root_net cell} {
    set root [sta::sta_to_db_net $root_net]
    set loads {}
    foreach iterm [$macro getITerms] {
        if {[regexp {^clk} [[$iterm getMTerm] getName]] && [$iterm getNet] eq $root} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        error "[$macro getName] has no clock pin on the clk root"
    }
    set flops [capture_flops $macro]
    if {![llength $flops]} {
        error "[$macro getName] has no capture flip-flops"
    }
    foreach flop $flops {
        set pin [$flop findITerm CLK]
        if {[$pin getNet] ne $root} {
            error "capture flip-flop [$flop getName] of [$macro getName] is not clocked from the clk root"
        }
        lappend loads $pin
    }
    set box [$macro getBBox]
    set perimeter [expr {2 * ([$box dx] + [$box dy])}]
    set places [lmap iterm $loads {
        set pin [$iterm getBBox]
        outline_position $box [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }]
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
    lassign [outline_point $box $chosen [ord::microns_to_dbu 6.0]] x y
    set pins [lmap iterm $loads { sta::db_to_sta_pin $iterm }]
    set leaf [insert_buffer -load_pins $pins -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_leaf -net_name sram_leaf_out]
    puts "cts: [$macro getName] and [llength $flops] capture flip-flops on [get_full_name $leaf]"
    return $leaf
}

# Return the clock nets that reach SRAM clock pins
proc sram_leaf_nets {} {
    set nets {}
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {[regexp {^clk} [[$iterm getMTerm] getName]] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

# Stop unless each SRAM's clock pins and capture flip-flops share one driver, and nothing else hangs on it
proc check_sram_leaves {} {
    set faults 0
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set nets {}
        foreach iterm [$macro getITerms] {
            if {[regexp {^clk} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend nets [$iterm getNet]
            }
        }
        set flops [capture_flops $macro]
        foreach flop $flops {
            lappend nets [[$flop findITerm CLK] getNet]
        }
        set nets [lsort -unique $nets]
        if {[llength $nets] != 1} {
            puts "checks: [$macro getName] and its capture flip-flops hang on [llength $nets] clock nets"
            incr faults
            continue
        }
        set net [lindex $nets 0]
        set sinks [expr {[llength [$net getITerms]] - 1}]
        set expected [expr {[llength $flops] + [llength [lmap iterm [$macro getITerms] { if {[$iterm getNet] eq $net} { set iterm } else continue }]]}]
        if {$sinks != $expected} {
            puts "checks: the leaf of [$macro getName] drives $sinks pins, its SRAM and capture flip-flops have $expected"
            incr faults
        }
    }
    if {$faults} {
        error "$faults SRAM leaf faults"
    }
    puts "checks: every SRAM shares one leaf buffer with its capture flip-flops alone"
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
