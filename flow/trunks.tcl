# Clock trunks

# Return the clock nets above the last buffer level: those whose loads are all buffers, inverters or clock gates,
# and the nets from the clock ports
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
            if {!$leaf} {
                lappend trunks $net
            }
            lappend nets {*}$next
        }
    }
    return [lsort -unique $trunks]
}

# Return the routed shapes of a wire, each as via and its name, or segment, layer, width and length in dbu
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                lappend shapes [list via [[$shape getTechVia] getName]]
            } else {
                lappend shapes [list segment [[$shape getTechLayer] getName] \
                    [expr {min([$shape getDX], [$shape getDY])}] [expr {max([$shape getDX], [$shape getDY])}]]
            }
        }
    }
    return $shapes
}
