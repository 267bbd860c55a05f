# Floorplan and scan check

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
# Take the flow's layouts, or those that CHECK_PLACED_DEF and CHECK_FLOORPLAN_DEF name
set placed_def $build_dir/place.def
set floorplan_def $build_dir/floorplan.def
if {[info exists ::env(CHECK_PLACED_DEF)]} {
    set placed_def $::env(CHECK_PLACED_DEF)
}
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
    set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
}

# Targets of the specification
set utilization_target 46.0
set utilization_tolerance 1.0
set aspect_target 2.0
set aspect_tolerance 0.1
set least_macro_spacing 60.0
set core_chains 8
set signal_layer_names {met1 met2 met3 met4}

set failures 0
proc fail {text} {
    puts "check_floorplan: FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "check_floorplan: pass $text"
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Read the placed layout
foreach file [list $placed_def $floorplan_def $pin_file] {
    if {![file readable $file]} {
        error "check_floorplan: cannot read $file"
    }
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_view_dir/$master.lef
}
read_def $placed_def
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: reading $placed_def and $floorplan_def"

# Check the flow's settings against the targets
if {abs($target_utilization * 100.0 - $utilization_target) > 1e-6} {
    fail "settings aim at utilization $target_utilization"
} else {
    pass "settings aim at utilization $target_utilization"
}
if {$macro_spacing < $least_macro_spacing} {
    fail "settings keep macros $macro_spacing um apart"
} else {
    pass "settings keep macros $macro_spacing um apart"
}
set layer_range [split $signal_layers -]
if {[lindex $layer_range 0] ne "met1" || [lindex $layer_range 1] ne "met4"} {
    fail "settings route signals on $signal_layers"
} else {
    pass "settings route signals on $signal_layers"
}
if {$south_pin_layer ni {met2 met4} || $west_pin_layer ne "met3"} {
    fail "settings put pins on $south_pin_layer (south) and $west_pin_layer (west)"
} else {
    pass "settings put pins on $south_pin_layer (south) and $west_pin_layer (west)"
}
if {$scan_core_chains != $core_chains} {
    fail "settings stitch $scan_core_chains chains on clk"
} else {
    pass "settings stitch $scan_core_chains chains on clk"
}

# Check the utilization at the floorplan
# Cells and macros of the floorplan's DEF count, taps aside, over the core.
set channel [open $floorplan_def]
set text [read $channel]
close $channel
set used 0.0
set counted 0
foreach {line name master} [regexp -all -inline -line {^\s+- (\S+) (\S+)[ ;+]} [lindex [regexp -inline {COMPONENTS.*END COMPONENTS} $text] 0]] {
    if {$master eq $tap_cell} continue
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        fail "the floorplan holds $master, which no LEF has"
        continue
    }
    set used [expr {$used + [um [$cell getWidth]] * [um [$cell getHeight]]}]
    incr counted
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set text "utilization at the floorplan [format %.2f $utilization]% of [format %.0f $core_area] um2 ($counted instances)"
if {$counted == 0 || abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail $text
} else {
    pass $text
}

# Check the outline
set aspect [expr {double([$core dx]) / [$core dy]}]
set text "core [um [$core dx]] x [um [$core dy]] um, [format %.3f $aspect] to 1"
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    fail $text
} else {
    pass $text
}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set expected [expr {([llength $north_row] + [llength $middle_row]) / 3}]
if {[llength $macros] != $expected} {
    fail "[llength $macros] macros, the plan has $expected"
}

# Check each macro: fixed, inside the core, on the grid, port 0 to the south, top edge on the routing pitch
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend faults "off the placement grid"
    }
    if {[$inst getOrient] ne $macro_orientation || $macro_orientation ne "R0"} {
        lappend faults "turned [$inst getOrient], so port 0 does not face south"
    }
    set top [um [$box yMax]]
    set offset [expr {fmod($top + 1e-6, $top_edge_pitch)}]
    if {$offset < $top_edge_low || $offset > $top_edge_high + 2e-6 || $top_edge_low < 0.8 || $top_edge_high > 1.5} {
        lappend faults "top edge $top um lies [format %.2f $offset] um above the routing pitch"
    }
    if {[llength $faults]} {
        fail "macro $name: [join $faults {, }]"
    } else {
        pass "macro $name at [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
    }
}

# Check the spacing between macros
set closest 1e9
foreach inst $macros {
    foreach other $macros {
        if {[string compare [$other getName] [$inst getName]] <= 0} continue
        set a [$inst getBBox]
        set b [$other getBBox]
        set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [um [expr {max($dx, $dy)}]]
        set closest [expr {min($closest, $gap)}]
        if {$gap < $least_macro_spacing} {
            fail "macros [$inst getName] and [$other getName] are $gap um apart"
        }
    }
}
pass "closest macros are $closest um apart"

# Check the keep-out around the macros
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        set halo [ord::microns_to_dbu $macro_halo]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            if {$intruders < 5} {
                fail "[$inst getName] lies within $macro_halo um of [$macro getName]"
            }
            incr intruders
        }
    }
}
if {$intruders == 0} {
    pass "no cell within $macro_halo um of a macro"
} elseif {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells in macro keep-outs"
}

# Check the rows and the order of the macros
# The north row holds the 512-word macros at the north edge, history to the west of map; the middle row holds the
# 256-word macros in the plan's order from west to east.
proc row_of {roles} {
    set found {}
    foreach {role master pattern} $roles {
        set matches {}
        foreach inst $::macros {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            fail "role $role matches [llength $matches] macros"
            continue
        }
        lappend found $role [lindex $matches 0]
    }
    return $found
}
foreach {row roles} [list north $north_row middle $middle_row] {
    set previous ""
    set bottoms {}
    foreach {role inst} [row_of $roles] {
        set box [$inst getBBox]
        lappend bottoms [$box yMin]
        if {$previous ne "" && [$box xMin] <= [[$previous getBBox] xMax]} {
            fail "$row row: $role is not east of the macro before it"
        }
        set previous $inst
    }
    if {[llength [lsort -unique $bottoms]] > 1} {
        fail "$row row: macros at unlike heights"
    }
    set names [lmap {role inst} [row_of $roles] { set role }]
    pass "$row row holds [join $names {, }] from west to east"
}
foreach {role inst} [row_of $north_row] {
    set channel [um [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
    if {$channel < $north_channel || $channel > $north_channel + 3 * [um $row_height]} {
        fail "$role leaves a channel of $channel um at the north edge"
    }
    foreach {other below} [row_of $middle_row] {
        if {[[$below getBBox] yMax] >= [[$inst getBBox] yMin]} {
            fail "$other is not below the north row"
        }
    }
}

# Collect the met4 straps of each supply net
set straps {}
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set boxes {}
    if {$net eq "NULL"} {
        fail "the layout has no supply net $net_name"
    } else {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4"} continue
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    dict set straps $net_name $boxes
}

# Find the northernmost macro row, west to east
set north_macros {}
if {[llength $macros]} {
    set north_bottom [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] yMin }]]
    foreach inst $macros {
        if {[[$inst getBBox] yMax] > $north_bottom} {
            lappend north_macros [list [[$inst getBBox] xMin] $inst]
        }
    }
    set north_macros [lmap entry [lsort -integer -index 0 $north_macros] { lindex $entry 1 }]
    set north_low [tcl::mathfunc::min {*}[lmap inst $north_macros { [$inst getBBox] yMin }]]
    set north_high [tcl::mathfunc::max {*}[lmap inst $north_macros { [$inst getBBox] yMax }]]
}

# Check that every row in a north channel meets a met4 strap of each supply net
# A channel is a gap between neighbouring north macros with row segments of its own, which the macro halos cut
# off from the rows outside. A strap counts only where it lies wholly within the segment and spans the row.
set channels 0
set halo [ord::microns_to_dbu $macro_halo]
foreach west [lrange $north_macros 0 end-1] east [lrange $north_macros 1 end] {
    set left [[$west getBBox] xMax]
    set right [[$east getBBox] xMin]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMax] > $north_low - $halo && [$box yMin] < $north_high + $halo} {
            lappend rows $row
        }
    }
    if {![llength $rows]} continue
    incr channels
    set row_left [tcl::mathfunc::min {*}[lmap row $rows { [$row getBBox] xMin }]]
    set row_right [tcl::mathfunc::max {*}[lmap row $rows { [$row getBBox] xMax }]]
    set channel "channel [$west getName] to [$east getName], rows [um $row_left] to [um $row_right] um"
    foreach net_name [list $power_net $ground_net] {
        set crossing {}
        set missing 0
        foreach row $rows {
            set box [$row getBBox]
            set met 0
            foreach strap [dict get $straps $net_name] {
                lassign $strap x_min y_min x_max y_max
                if {$x_min >= [$box xMin] && $x_max <= [$box xMax] && $y_min <= [$box yMin] && $y_max >= [$box yMax]} {
                    lappend crossing [um [expr {($x_min + $x_max) / 2}]]
                    set met 1
                }
            }
            if {!$met} {
                if {$missing < 3} {
                    fail "$channel: row [$row getName] meets no $net_name strap"
                }
                incr missing
            }
        }
        if {$missing > 3} {
            fail "$channel: [expr {$missing - 3}] more rows meet no $net_name strap"
        } elseif {$missing == 0} {
            pass "$channel: [llength $rows] rows meet $net_name at [lsort -real -unique $crossing] um"
        }
    }
}
if {$channels == 0} {
    fail "no gap between the north macros holds rows"
}

# Check the pins against the pin order
set channel [open $pin_file]
set lines [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set order {south {} west {}}
foreach line $lines {
    lassign [split $line ,] edge position port
    dict lappend order $edge [list $position $port]
}
set listed 0
foreach edge {south west} {
    set previous -1
    set misplaced 0
    foreach entry [lsort -integer -index 0 [dict get $order $edge]] {
        set port [lindex $entry 1]
        incr listed
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            fail "$port of the pin order is not in the layout"
            continue
        }
        set pins [$bterm getBPins]
        if {[llength $pins] != 1} {
            fail "$port has [llength $pins] pin shapes"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {$edge eq "south"} {
            set on_edge [expr {[$box yMin] == [$die yMin]}]
            set position [$box xMin]
            set wanted $south_pin_layer
        } else {
            set on_edge [expr {[$box xMin] == [$die xMin]}]
            set position [$box yMin]
            set wanted $west_pin_layer
        }
        if {!$on_edge || $layer ne $wanted || $position <= $previous} {
            if {$misplaced < 5} {
                fail "$port is not in order on the $edge edge on $wanted (layer $layer at [um [$box xMin]] [um [$box yMin]])"
            }
            incr misplaced
        }
        if {$layer ni $signal_layer_names} {
            fail "$port lies on $layer"
        }
        if {$edge eq "south"} {
            set centre [expr {([$die xMin] + [$die xMax]) / 2}]
            if {[string match hop_* $port] && [$box xMax] > $centre || [string match desc_* $port] && [$box xMin] < $centre} {
                fail "$port is in the wrong half of the south edge"
            }
        }
        set previous $position
    }
    if {$misplaced == 0} {
        pass "[llength [dict get $order $edge]] pins in order on the $edge edge"
    }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$signal_ports != $listed} {
    fail "the layout has $signal_ports signal ports, the pin order lists $listed"
}

# Check that met5 carries no signal
set met5_signals 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getName] ni $signal_layer_names} {
                incr met5_signals
                break
            }
        }
    }
}
if {$met5_signals} {
    fail "$met5_signals signal nets run above met4"
} else {
    pass "no signal net runs above met4"
}

# Return the output pin that drives a net, or NULL
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Return the clock port that reaches an instance's CLK pin, through buffers, inverters and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Return the instances whose scan data pin a net reaches, through buffers and inverters, and whether a scan_out
# port hangs on it
proc scan_loads {net} {
    set loads {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend loads $cell
            } elseif {$pin eq "A" && [[$cell getMaster] getName] in $::repeaters} {
                set output [lindex [lmap term [$cell getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $loads $ports]
}
set repeaters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [$master getName]]} {
            lappend repeaters [$master getName]
        }
    }
}

# Check that every flip-flop is a scan flip-flop
# Spare flip-flops (spare_ by name) stay out of the chains, so that a metal-only change can take one without
# breaking a chain, and are counted apart.
set plain 0
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(df|edf)} $name]} {
        incr plain
    }
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        lappend scan_flops $inst
    }
}
if {$plain} {
    fail "$plain flip-flops have no scan input"
} else {
    pass "all [llength $scan_flops] flip-flops are scan flip-flops, besides $spare_flops spare flip-flops"
}

# Trace each chain from its scan_in port to its scan_out port
set chained {}
set lengths {}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set flops {}
    set end ""
    while {$net ne "NULL"} {
        lassign [scan_loads $net] loads ports
        if {[llength $ports]} {
            set end [lindex $ports 0]
        }
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} {
            fail "chain $chain forks after [llength $flops] flip-flops"
            break
        }
        set flop [lindex $loads 0]
        if {[dict exists $chained [$flop getName]]} {
            fail "chain $chain runs into [$flop getName] a second time"
            break
        }
        dict set chained [$flop getName] $chain
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {![llength $flops]} {
        fail "chain $chain holds no flip-flop"
        continue
    }
    incr chain_count
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at '$end', not at scan_out\[$chain\]"
    }
    set clocks [lsort -unique [lmap flop $flops { clock_source $flop }]]
    if {[llength $clocks] != 1} {
        fail "chain $chain mixes clocks: $clocks"
    }
    set clock [lindex $clocks 0]
    if {($chain < $core_chains && $clock ne "clk") || ($chain >= $core_chains && $clock ne "ring_clk")} {
        fail "chain $chain runs on $clock"
    }
    if {$clock eq "clk"} {
        lappend lengths [llength $flops]
    }

    # Check the last flip-flop against the synchronizer first stages, by name and by what feeds it
    set last [lindex $flops end]
    foreach pattern $sync_first_stage_patterns {
        if {[string match $pattern [$last getName]]} {
            fail "chain $chain ends on synchronizer first stage [$last getName]"
        }
    }
    set data [[$last findITerm D] getNet]
    set driver NULL
    while {$data ne "NULL"} {
        set driver [driver_of $data]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $repeaters} break
        set data [[[$driver getInst] findITerm A] getNet]
    }
    if {$driver ne "NULL"} {
        set source [$driver getInst]
        if {[string match *conb* [[$source getMaster] getName]]} {
            fail "chain $chain ends on [$last getName], which samples a constant as a reset synchronizer does"
        } elseif {[$source findITerm CLK] ne "NULL" && [clock_source $source] ne $clock} {
            fail "chain $chain ends on [$last getName], which samples another clock"
        }
    }
    pass "chain $chain: [llength $flops] flip-flops on $clock, from scan_in\[$chain\] to $end"
}
if {$chain_count != $core_chains + 1} {
    fail "$chain_count chains, the plan has [expr {$core_chains + 1}]"
}
if {[dict size $chained] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $chained]}] scan flip-flops are in no chain"
} else {
    pass "every scan flip-flop is in a chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "clk chains are unbalanced: $lengths"
} elseif {[llength $lengths]} {
    pass "clk chains hold [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flip-flops"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks passed"
