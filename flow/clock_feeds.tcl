# Gates' tree (gate_tree in flow/settings/cts.tcl; off in the released flow)
# The clock gates hang on a tree of their own beside the registers' tree, from a second root inverter on the
# spine's last net, and the gates whose branch is longest get a hub and a feed of their own on the gates' root
# net. The builder balances each tree alone; the later tree then sets the aim, the earlier tree's root gets
# inverter pairs in front of it, and each hub and feed is sized, until both trees reach their registers
# together. Run r19 gives the trials: on the placed tree it halves the skew and cuts insertion by 0.65 ns
# against layout L19d, but its first routed layout left a trunk apart and antenna faults.
# With feed_from_spine, the fed gates' roots stand on the spine itself, each at the spine's point nearest its
# gates, and the gates are fed once both trees are built (spine_feeds); run r19 gives that trial too.

# Return the clock gates on a net that clock an SRAM port or more than a number of registers
proc long_branch_gates {net most} {
    set gates {}
    foreach gate [clock_gates] {
        if {[[$gate findITerm CLK] getNet] ne $net} continue
        set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
        set macros [lmap iterm $sinks { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
        if {[llength $macros] || [llength $sinks] > $most} {
            lappend gates $gate
        }
    }
    return $gates
}

# Return the clock pins that a net reaches through buffers, inverters and clock gates
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {[is_repeater $master] || ([string match *dlclkp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
            foreach out [$cell getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$out getNet]]
                }
            }
        } elseif {![string match *diode* [$master getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Move the clock pins of gates onto a new root inverter on a net, placed at a point, and return its output net
proc gate_root {net x y cell gates} {
    lassign [add_driver $cell clk_gate_root $x $y $net] root root_net
    move_loads [lmap gate $gates { $gate findITerm CLK }] $root_net
    puts "cts: [llength $gates] clock gates hang on [$root_net getName]"
    return $root_net
}

# Feed gates from a net: each group of gates within span um gets a hub (a hub_cell, by default the feeds' cell)
# among the gates, or half way from them to the point toward (dbu), and an inverter beside each gate. Returns
# the new cells and, for each gate, its feed.
proc gate_feeds {net gates cell span {prefix clk_feed} {hub_cell {}} {toward {}}} {
    if {$hub_cell eq ""} {
        set hub_cell $cell
    }
    if {![llength $gates]} {
        return {{} {}}
    }
    set points [lmap gate $gates { list {*}[iterm_centre [$gate findITerm CLK]] $gate }]
    set groups [split_points $points [llength $points] [ord::microns_to_dbu $span]]
    set cells {}
    set feeds {}
    set index 0
    foreach group $groups {
        set name $prefix$index
        set xs [lmap point $group { lindex $point 0 }]
        set ys [lmap point $group { lindex $point 1 }]
        set hub_x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set hub_y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        if {[llength $toward]} {
            # Half way from the gates to the net's driver, clear of the rows beside the gates and their SRAMs
            set hub_x [expr {round($hub_x + 0.5 * ([lindex $toward 0] - $hub_x))}]
            set hub_y [expr {round($hub_y + 0.5 * ([lindex $toward 1] - $hub_y))}]
        }
        lassign [clear_of_macros $hub_x $hub_y [ord::microns_to_dbu 14.0]] hub_x hub_y
        lassign [add_driver $hub_cell ${name}_hub [ord::dbu_to_microns $hub_x] [ord::dbu_to_microns $hub_y] $net] hub hub_net
        lappend cells $hub
        set member 0
        foreach point $group {
            set gate [lindex $point 2]
            set box [$gate getBBox]
            lassign [add_driver $cell ${name}_gate$member [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [expr {[$box yMin] + 2720}]] $hub_net] feed feed_net
            move_loads [list [$gate findITerm CLK]] $feed_net
            lappend cells $feed
            lappend feeds [list $feed $gate]
            incr member
            puts "cts: [$gate getName] fed by [$feed getName]"
        }
        incr index
    }
    puts "cts: [llength $gates] clock gates fed in [llength $groups] groups"
    return [list $cells $feeds]
}

# Return the latest arrival at a list of clock pins, on estimated wires
proc latest_arrival {iterms} {
    set latest 0.0
    foreach iterm $iterms {
        set latest [expr {max($latest, [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise])}]
    }
    return $latest
}

# Put inverters in front of a root inverter, on its input net, and return them; they stand in the rows below
# the root, or below the point at (dbu) where given
proc delay_root {root cells {at {}}} {
    set input [$root findITerm A]
    set net [$input getNet]
    lassign [$root getLocation] x y
    if {[llength $at]} {
        lassign $at x y
    }
    set added {}
    set index 0
    foreach cell $cells {
        incr index
        lassign [add_driver $cell [$root getName]_delay$index [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y - 2720 * $index}]] $net] inst net
        lappend added $inst
    }
    $input disconnect
    $input connect $net
    return $added
}

# Remove inverters put in front of a root inverter
proc undelay_root {root added} {
    if {![llength $added]} return
    set input [$root findITerm A]
    set first [[lindex $added 0] findITerm A]
    set net [$first getNet]
    $input disconnect
    foreach inst $added {
        set out [$inst findITerm Y]
        set out_net [$out getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
    }
    $input connect $net
}

# Balance the registers' tree, the gates' tree and the feeds
# Each choice of inverters in front of the earlier tree's root is tried; the one that brings its latest
# register nearest the later tree's is kept. Each hub then gets the choice that brings its gates' registers
# nearest the aim, passing it by overshoot ns at most (with its size among hub_sizes, if given), and each feed
# the size and the choice in front of it that bring its gate's registers nearest the aim in the same way.
# Arrivals are the tree stage's, on estimated wires.
proc balance_trees {register_root gate_root feeds choices sizes {overshoot 0.0} {hub_sizes {}}} {
    set register_sinks [lmap iterm [clock_sinks [[$register_root findITerm Y] getNet]] { expr {[[[$iterm getInst] getMaster] isBlock] ? [continue] : $iterm} }]
    set gate_sinks [clock_sinks [[$gate_root findITerm Y] getNet]]
    estimate_parasitics -placement
    set registers [latest_arrival $register_sinks]
    set gated [latest_arrival $gate_sinks]
    puts [format "cts: registers' tree %.3f ns, gates' tree %.3f ns at their latest register" $registers $gated]
    if {$registers < $gated} {
        set early $register_root
        set early_sinks $register_sinks
        set aim $gated
    } else {
        set early $gate_root
        set early_sinks $gate_sinks
        set aim $registers
    }
    set best ""
    foreach choice $choices {
        set added [delay_root $early $choice]
        estimate_parasitics -placement
        set arrival [latest_arrival $early_sinks]
        puts [format "cts: %d inverters in front of %s bring its latest register to %.3f ns" [llength $choice] [$early getName] $arrival]
        if {$best eq "" || abs($arrival - $aim) < $best} {
            set best [expr {abs($arrival - $aim)}]
            set chosen $choice
        }
        undelay_root $early $added
    }
    set added [delay_root $early $chosen]
    set_dont_touch [lmap inst $added { sta::db_to_sta_inst $inst }]
    estimate_parasitics -placement
    set aim [expr {max($aim, [latest_arrival $early_sinks])}]
    puts [format "cts: %d inverters in front of %s; the trees meet at %.3f ns" [llength $chosen] [$early getName] $aim]
    set hubs {}
    foreach entry $feeds {
        set hub [net_driver [[[lindex $entry 0] findITerm A] getNet]]
        dict lappend hubs [$hub getName] [lindex $entry 1]
    }
    foreach hub_name [dict keys $hubs] {
        set hub [[ord::get_db_block] findInst $hub_name]
        set sinks {}
        foreach gate [dict get $hubs $hub_name] {
            lappend sinks {*}[clock_sinks [[$gate findITerm GCLK] getNet]]
        }
        set best ""
        set kept [[$hub getMaster] getName]
        set sizes_here [expr {[llength $hub_sizes] ? $hub_sizes : [list $kept]}]
        foreach size $sizes_here {
            $hub swapMaster [[ord::get_db] findMaster $size]
            foreach choice $choices {
                set added [delay_root $hub $choice]
                estimate_parasitics -placement
                set arrival [latest_arrival $sinks]
                undelay_root $hub $added
                if {$arrival <= $aim + $overshoot && ($best eq "" || abs($aim - $arrival) < $best)} {
                    set best [expr {abs($aim - $arrival)}]
                    set chosen $choice
                    set kept $size
                }
            }
        }
        if {$best eq ""} {
            set chosen {}
        }
        $hub swapMaster [[ord::get_db] findMaster $kept]
        set added [delay_root $hub $chosen]
        set_dont_touch [lmap inst $added { sta::db_to_sta_inst $inst }]
        puts "cts: [llength $chosen] inverters in front of $hub_name, a [string map {sky130_fd_sc_hd__ {}} $kept]"
    }
    foreach entry $feeds {
        lassign $entry feed gate
        set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
        set kept [[$feed getMaster] getName]
        set chosen {}
        set best ""
        # Inverters in front of a feed stand below its hub, away from the rows beside the gate
        set hub_place [[net_driver [[$feed findITerm A] getNet]] getLocation]
        foreach size $sizes {
            $feed swapMaster [[ord::get_db] findMaster $size]
            foreach choice $choices {
                set added [delay_root $feed $choice $hub_place]
                estimate_parasitics -placement
                set arrival [latest_arrival $sinks]
                undelay_root $feed $added
                if {$arrival <= $aim + $overshoot && ($best eq "" || abs($aim - $arrival) < $best)} {
                    set best [expr {abs($aim - $arrival)}]
                    set kept $size
                    set chosen $choice
                }
            }
        }
        $feed swapMaster [[ord::get_db] findMaster $kept]
        set added [delay_root $feed $chosen $hub_place]
        set_dont_touch [lmap inst $added { sta::db_to_sta_inst $inst }]
        estimate_parasitics -placement
        puts [format "cts: %s feeds %s as %s behind %d inverters, its latest register at %.3f ns" [$feed getName] \
            [$gate getName] $kept [llength $chosen] [latest_arrival $sinks]]
    }
}

# Feed gates from the spine: each group of gates within span um gets a root of its own on the spine's net, at
# the point of the spine nearest the group, and below it the hubs of gate_feeds, one for the gates within
# hub_span um, and the inverter beside each gate. The spine runs along a row from from_x to to_x um. Each root
# is a root_cell and each hub a hub_cell: the spine's net is inverted, so both are buffers (a clkbuf_16 input
# loads the spine with a fifth of a clkinv_16's). Returns the new cells and, for each gate, its feed.
proc spine_feeds {spine_net gates cell root_cell hub_cell span hub_span from_x to_x spine_y} {
    if {![llength $gates]} {
        return {{} {}}
    }
    set points [lmap gate $gates { list {*}[iterm_centre [$gate findITerm CLK]] $gate }]
    set cells {}
    set feeds {}
    set taken_x {}
    set index 0
    foreach group [split_points $points [llength $points] [ord::microns_to_dbu $span]] {
        set x [expr {min(max([ord::dbu_to_microns [lindex [mean_point $group] 0]], $from_x), $to_x)}]
        # Roots that fall on one point of the spine stand side by side along it, towards the pin
        while {[llength [lmap taken $taken_x { expr {abs($taken - $x) < 8.0 ? 1 : [continue]} }]]} {
            set x [expr {$x - 8.0}]
        }
        lappend taken_x $x
        lassign [add_driver $root_cell clk_feed_root$index $x [expr {$spine_y + 2.72}] $spine_net] root root_net
        puts "cts: clk_feed_root$index on [$spine_net getName] at [format %.0f $x] um feeds [llength $group] clock gates"
        lassign [gate_feeds $root_net [lmap point $group { lindex $point 2 }] $cell $hub_span clk_feed${index}_ $hub_cell \
            [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $spine_y]]] group_cells group_feeds
        lappend cells $root {*}$group_cells
        lappend feeds {*}$group_feeds
        incr index
    }
    return [list $cells $feeds]
}

# Return the mean point of a list of {x y ...} points, in dbu
proc mean_point {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
