# Clock trunks

# Return the clock nets above the last buffer level: those whose loads are all buffers, inverters or clock gates,
# and the nets from the clock ports
# Antenna diodes on a net are not loads here, or a trunk with a diode would count as a leaf. A net that drives
# nothing is a leaf kept for spare flip-flops, not a trunk.
proc trunk_nets {} {
    set block [ord::get_db_block]
    set trunks {}
    foreach port {clk ring_clk} {
        set nets [list [[$block findBTerm $port] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            set next {}
            set leaf 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {[string match *diode* $master]} continue
                if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $master] || [string match *dlclkp* $master]} {
                    foreach out [$cell getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                } else {
                    set leaf 1
                }
            }
            if {!$leaf && [llength $next]} {
                lappend trunks $net
            }
            lappend nets {*}$next
        }
    }
    return [lsort -unique $trunks]
}

# Return the routed shapes of a wire, each as {via NAME LAYER} or {segment LAYER WIDTH LENGTH} in dbu
# A segment's length runs from point to point, without the extensions at its ends, so the square pad that the
# router leaves under a via has length 0.
proc wire_shapes {wire} {
    set shapes {}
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
                lappend shapes [list via [[$shape getTechVia] getName] [[[$shape getTechVia] getBottomLayer] getName]]
            } else {
                set length [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
                set width [expr {[lindex $here 0] == [lindex $last 0] ? [$shape getDX] : [$shape getDY]}]
                if {$length == 0} {
                    set width [expr {min([$shape getDX], [$shape getDY])}]
                }
                lappend shapes [list segment [[$shape getTechLayer] getName] $width $length]
            }
            set last $here
        }
    }
    return $shapes
}

# Return the signal nets with wire on a layer, clock trunks aside
proc nets_on_layer {layer_name} {
    set trunks [trunk_nets]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || $net in $trunks || [$net getWire] eq "NULL"} continue
        foreach shape [wire_shapes [$net getWire]] {
            if {[lindex $shape 0] eq "segment" && [lindex $shape 1] eq $layer_name} {
                lappend found $net
                break
            }
        }
    }
    return $found
}
