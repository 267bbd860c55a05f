# Spare group map

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/clock_tree.tcl

set failures 0
proc fail {text} {
    puts "spare_map: FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "spare_map: pass $text"
}
proc stop {text} {
    fail $text
    puts "spare_map: $::failures failures"
    exit 1
}
proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# Limits of the spare rules
set reach_limit 200.0
set leaf_reach_limit 100.0
set slew_limits {ss_100C_1v60 0.40 tt_025C_1v80 0.15 ff_n40C_1v95 0.40}

# Cells of one group
set group_cells {
    dff0 sky130_fd_sc_hd__sdfrtp_1
    dff1 sky130_fd_sc_hd__sdfrtp_1
    nand0 sky130_fd_sc_hd__nand2_2
    nand1 sky130_fd_sc_hd__nand2_2
    nor0 sky130_fd_sc_hd__nor2_4
    nor1 sky130_fd_sc_hd__nor2_4
    inv0 sky130_fd_sc_hd__inv_2
    inv1 sky130_fd_sc_hd__inv_2
    mux0 sky130_fd_sc_hd__mux2_2
    xor0 sky130_fd_sc_hd__xor2_4
    xnor0 sky130_fd_sc_hd__xnor2_4
    aoi0 sky130_fd_sc_hd__a21oi_4
    oai0 sky130_fd_sc_hd__o21ai_4
    buf0 sky130_fd_sc_hd__buf_4
    tie0 sky130_fd_sc_hd__conb_1
}

# Take the stage from the environment
set stage placed
if {[info exists ::env(SPARE_STAGE)]} {
    set stage $::env(SPARE_STAGE)
}
if {$stage ni {placed routed summary}} {
    stop "unknown stage '$stage', not placed, routed or summary"
}
set corners [lmap {scene name library} $scene_corners { set name }]

# Combine the corners' leaf choices
# Each corner session picks for each group the nearest leaf that passes at that corner. Where the corners pick
# different leaves, every leaf that failed at some corner is excluded for that group and the corners run again,
# until they agree.
if {$stage eq "summary"} {
    set files {}
    if {[info exists ::env(SPARE_RESULTS)]} {
        set files $::env(SPARE_RESULTS)
    }
    if {![info exists ::env(SPARE_EXCLUDE)]} {
        stop "set SPARE_EXCLUDE to the file of excluded leaves"
    }
    set last_round [expr {[info exists ::env(SPARE_LAST_ROUND)] && $::env(SPARE_LAST_ROUND)}]

    # Read each corner's results
    set results [dict create]
    foreach file $files {
        if {![file readable $file]} {
            fail "no results in $file, so its corner session did not finish"
            continue
        }
        set channel [open $file]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        set result [dict create choose {} reject {} none {} end 0]
        foreach line $lines {
            set fields [lassign $line key]
            switch -- $key {
                corner - def - stage - checks - groups - reach - method {
                    dict set result $key [lindex $fields 0]
                    if {$key eq "reach"} {
                        dict set result reach $fields
                    }
                }
                choose {
                    dict set result choose [lindex $fields 0] [lrange $fields 1 end]
                }
                reject {
                    dict lappend result reject $fields
                }
                none {
                    dict set result none [lindex $fields 0] [lindex $fields 1]
                }
                end {
                    dict set result end 1
                }
                default {
                    fail "unparsed line in $file: $line"
                }
            }
        }
        if {![dict get $result end] || ![dict exists $result corner] || ![dict exists $result checks]} {
            fail "$file is incomplete; its session did not finish"
            continue
        }
        dict set results [dict get $result corner] $result
    }
    foreach corner $corners {
        if {!$failures && ![dict exists $results $corner]} {
            fail "no results at $corner"
        }
    }
    if {$failures} {
        puts "spare_map: $failures failures"
        exit 1
    }
    set first [dict get $results [lindex $corners 0]]
    puts "spare_map: [dict get $first def], [dict get $first groups] groups, [dict get $first method]"
    lassign [dict get $first reach] distance cell group
    puts [format "spare_map: largest distance from a logic cell to its nearest group %.1f um, %s to %s" $distance $cell $group]
    set failing {}
    foreach corner $corners {
        set result [dict get $results $corner]
        if {[dict get $result def] ne [dict get $first def]} {
            fail "$corner mapped [dict get $result def], not [dict get $first def]"
        }
        if {[dict get $result checks] != 0} {
            lappend failing "[dict get $result checks] at $corner"
        }
    }
    if {[llength $failing]} {
        fail "checks of the groups, their ties, outputs, placement or reach fail ([join $failing {, }]), as the corner logs say"
    }

    # Settle each group on the leaf that every corner chose
    set groups [lsort -unique [concat {*}[lmap corner $corners {
        concat [dict keys [dict get $results $corner choose]] [dict keys [dict get $results $corner none]]
    }]]]
    set unsettled {}
    set settled [dict create]
    foreach group $groups {
        set leaves {}
        set missing {}
        foreach corner $corners {
            set result [dict get $results $corner]
            if {[dict exists $result choose $group]} {
                lappend leaves [lindex [dict get $result choose $group] 0]
            } else {
                lappend missing $corner
            }
        }
        if {[llength $missing]} {
            set reasons [lmap corner $missing {
                if {[dict exists $results $corner none $group]} {
                    format "%s (%s)" $corner [dict get $results $corner none $group]
                } else {
                    set corner
                }
            }]
            fail "$group has no clk leaf that meets the rule at [join $reasons {, }]"
        } elseif {[llength [lsort -unique $leaves]] > 1} {
            lappend unsettled $group
        } else {
            dict set settled $group [lindex $leaves 0]
        }
    }

    # Exclude for another round the leaves that failed at any corner
    if {[llength $unsettled]} {
        set channel [open $::env(SPARE_EXCLUDE) a]
        foreach corner $corners {
            foreach entry [dict get $results $corner reject] {
                lassign $entry group leaf
                if {$group in $unsettled} {
                    puts $channel [list $group $leaf]
                }
            }
        }
        close $channel
        if {$last_round || $failures} {
            fail "the corners chose different leaves for [join $unsettled {, }], and no further round was run"
        } else {
            puts "spare_map: the corners chose different leaves for [llength $unsettled] groups ([join $unsettled {, }]), so they map again without the leaves that failed"
            exit 3
        }
    }

    # Report each group's leaf at every corner and the worst headroom
    set headroom [dict create]
    dict for {group leaf} $settled {
        set slews {}
        foreach corner $corners {
            lassign [dict get $results $corner choose $group] leaf driver distance slew limit
            lappend slews [format "%.3f at %s" $slew $corner]
            set margin [expr {$limit - $slew}]
            if {![dict exists $headroom $corner] || $margin < [lindex [dict get $headroom $corner] 0]} {
                dict set headroom $corner [list $margin $group $leaf $limit]
            }
        }
        puts [format "spare_map: %s leaf %s, driver %s, %.1f um, clock pins %s ns" $group $leaf $driver $distance [join $slews {, }]]
    }
    foreach corner $corners {
        if {![dict exists $headroom $corner]} continue
        lassign [dict get $headroom $corner] margin group leaf limit
        puts [format "spare_map: worst headroom at %s %.3f ns below %.2f, %s on %s" $corner $margin $limit $group $leaf]
    }
    if {$failures} {
        puts "spare_map: $failures failures"
        exit 1
    }
    pass "every one of [dict size $settled] groups has a clk leaf within $leaf_reach_limit um that meets the rule at every corner"
    puts "spare_map: all checks passed"
    exit 0
}

# Take the layout and the corner
if {$stage eq "routed"} {
    set layout $build_dir/final.def
} else {
    set layout $build_dir/place.def
}
if {[info exists ::env(SPARE_DEF)]} {
    set layout $::env(SPARE_DEF)
}
set corner ""
if {[info exists ::env(SPARE_CORNER)]} {
    set corner $::env(SPARE_CORNER)
    if {$corner ni $corners || ![dict exists $slew_limits $corner]} {
        stop "no corner $corner in the grade"
    }
}
if {$stage eq "routed" && $corner eq ""} {
    stop "set SPARE_CORNER to one of $corners for the routed layout"
}
if {![file readable $layout]} {
    stop "cannot read $layout"
}

# Read the layout, and the libraries of the corner when there is one
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_view_dir/$master.lef
}
if {$corner ne ""} {
    foreach {scene name library} $scene_corners {
        if {$name eq $corner} {
            read_liberty $cell_lib_dir/$library.lib
        }
    }
    foreach master $macro_masters {
        read_liberty $macro_view_dir/$master.lib
    }
}
read_def $layout
set block [ord::get_db_block]
puts "spare_map: reading $layout ($stage[expr {$corner eq "" ? "" : " at $corner"}])"

# Sort the instances into spare groups and logic cells
# Logic cells are the standard cells other than spares, ties, taps, fill and decap.
set members [dict create]
set logic {}
set macros {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^(spare_g[0-9]+)_(.+)$} $name -> group kind]} {
        dict set members $group $kind $inst
        continue
    }
    if {[string match spare_* $name]} {
        fail "$name is named as a spare but belongs to no group"
        continue
    }
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[regexp {__(conb_1|tapvpwrvgnd_1|fill_[0-9]+|decap_[0-9]+)$} [$master getName]]} continue
    lappend logic $inst
}
set groups [lsort [dict keys $members]]
if {![llength $groups]} {
    stop "no groups found in $layout"
}
puts "spare_map: [llength $groups] groups, [llength $logic] logic cells"

# Check each group's cells and list them by type
set incomplete 0
set centres [dict create]
foreach group $groups {
    set cells [dict get $members $group]
    set faults {}
    foreach {kind master} $group_cells {
        if {![dict exists $cells $kind]} {
            lappend faults "no $kind"
        } elseif {[[[dict get $cells $kind] getMaster] getName] ne $master} {
            lappend faults "$kind is [[[dict get $cells $kind] getMaster] getName]"
        }
    }
    dict for {kind inst} $cells {
        if {![dict exists $group_cells $kind]} {
            lappend faults "extra cell [$inst getName] ([[$inst getMaster] getName])"
        }
    }
    set counts [dict create]
    foreach {kind master} $group_cells {
        dict set counts [string map {sky130_fd_sc_hd__ ""} $master] 0
    }
    set x_min ""
    dict for {kind inst} $cells {
        dict incr counts [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
        set box [$inst getBBox]
        if {$x_min eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
        }
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
    }
    dict set centres $group [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
    set listing [join [lmap {type count} $counts { if {!$count} continue; format "%d %s" $count $type }] {, }]
    set ties ""
    if {[dict exists $cells tie0]} {
        set tie [dict get $cells tie0]
        set nets [lmap pin {LO HI} {
            set net [[$tie findITerm $pin] getNet]
            expr {$net eq "NULL" ? "none" : [$net getName]}
        }]
        set ties "; tie [$tie getName], nets [join $nets { and }]"
    }
    puts [format "spare_map: %s at %.1f %.1f: %s%s" $group [um [lindex [dict get $centres $group] 0]] \
        [um [lindex [dict get $centres $group] 1]] $listing $ties]
    if {[llength $faults]} {
        fail "$group: [join $faults {, }]"
        incr incomplete
    }
}
if {!$incomplete} {
    pass "every one of [llength $groups] groups holds its 15 cells and no other"
}

# Return the input and output pins of an instance, supplies aside
proc signal_pins {inst direction} {
    return [lmap iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne $direction} continue
        set iterm
    }]
}

# Read the spares that a change uses, which leave the tie and open-output checks
set used_spares {}
if {[info exists ::env(SPARE_USED)]} {
    set channel [open $::env(SPARE_USED)]
    set used_spares [split [string trim [read $channel]] \n]
    close $channel
    if {![llength $used_spares]} {
        stop "$::env(SPARE_USED) names no spare"
    }
}

# Check the ties: every spare input on its own group's net of the right level, each net driven by the group's
# own tie cell alone and loading nothing outside the group
set tie_faults 0
set tie_loads [dict create]
foreach group $groups {
    set cells [dict get $members $group]
    set faults {}
    if {![dict exists $cells tie0]} {
        fail "$group: inputs unchecked, the group has no tie cell"
        incr tie_faults
        continue
    }
    set tie [dict get $cells tie0]
    set level_nets [dict create]
    foreach {pin level} {LO lo HI hi} {
        set net [[$tie findITerm $pin] getNet]
        dict set level_nets $level $net
        if {$net eq "NULL"} {
            lappend faults "tie pin $pin unconnected"
            continue
        }
        if {[$net getName] ne "${group}_$level"} {
            lappend faults "the $level net is [$net getName], not ${group}_$level"
        }
        if {[llength [$net getBTerms]]} {
            lappend faults "[$net getName] reaches a port"
        }
        set loads 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$iterm eq [$tie findITerm $pin]} continue
            if {[$iterm isOutputSignal] || [[$iterm getMTerm] getIoType] ne "INPUT"} {
                lappend faults "[$net getName] is also driven by $pin_name"
            } elseif {![string match ${group}_* [$inst getName]]} {
                lappend faults "[$net getName] loads $pin_name outside the group"
            } else {
                incr loads
            }
        }
        dict set level_nets ${level}_loads $loads
    }
    dict for {kind inst} $cells {
        if {$kind eq "tie0" || [$inst getName] in $used_spares} continue
        foreach iterm [signal_pins $inst INPUT] {
            set pin [[$iterm getMTerm] getName]
            set level [expr {$pin eq "RESET_B" ? "hi" : "lo"}]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/$pin is unconnected"
            } elseif {[$net getSigType] in {POWER GROUND}} {
                lappend faults "[$inst getName]/$pin is on supply [$net getName]"
            } elseif {$net ne [dict get $level_nets $level]} {
                lappend faults "[$inst getName]/$pin is on [$net getName], not the group's $level net"
            }
        }
    }
    if {[llength $faults]} {
        fail "$group ties: [join [lrange $faults 0 4] {, }][expr {[llength $faults] > 5 ? ", and [expr {[llength $faults] - 5}] more" : ""}]"
        incr tie_faults
    } else {
        dict incr tie_loads "[dict get $level_nets lo_loads] on lo and [dict get $level_nets hi_loads] on hi"
    }
}
if {!$tie_faults} {
    set shares [join [lmap {text count} $tie_loads { format "%d groups with %s" $count $text }] {, }]
    pass "every spare input is on its own group's tie net of its level, and every tie net is its group's alone ($shares)"
}

# Check that every spare output is open, and that each used spare drives a load
set output_faults 0
set used_groups {}
foreach group $groups {
    dict for {kind inst} [dict get $members $group] {
        if {$kind eq "tie0"} continue
        if {[$inst getName] in $used_spares} {
            set loads 0
            foreach iterm [signal_pins $inst OUTPUT] {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    incr loads [expr {[llength [$net getITerms]] - 1}]
                }
            }
            if {!$loads} {
                fail "[$inst getName] is listed as used, but drives nothing"
                incr output_faults
            } else {
                puts "spare_map: $group used [$inst getName] ([string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]), $loads loads"
                lappend used_groups $group
            }
            continue
        }
        foreach iterm [signal_pins $inst OUTPUT] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
                incr output_faults
            }
        }
    }
}
if {[llength $used_spares] != [llength [lsort -unique [lmap name $used_spares { expr {[$block findInst $name] eq "NULL" ? [continue] : $name} }]]]} {
    fail "[llength $used_spares] spares listed as used, not all of them in the layout"
    incr output_faults
}
if {!$output_faults} {
    if {[llength $used_spares]} {
        pass "[llength $used_spares] spares of [llength [lsort -unique $used_groups]] groups are used, and every other spare output is open"
    } else {
        pass "every spare output is open"
    }
}

# Check that every spare is fixed
set loose 0
foreach group $groups {
    dict for {kind inst} [dict get $members $group] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            if {$loose < 5} {
                fail "[$inst getName] is [$inst getPlacementStatus], not FIXED"
            }
            incr loose
        }
    }
}
if {$loose > 5} {
    fail "[expr {$loose - 5}] more spare cells are not FIXED"
} elseif {!$loose} {
    pass "every spare cell is FIXED"
}

# Find each logic cell's nearest and second nearest group
# The farthest cell of each group by the second nearest distance gives the reach that the layout would have
# without that group.
set group_points [lmap group $groups { list $group {*}[dict get $centres $group] }]
set reach_dbu_limit [ord::microns_to_dbu $reach_limit]
set outside {}
set farthest [dict create]
set farthest_second [dict create]
foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set first inf
    set second inf
    set nearest ""
    foreach point $group_points {
        lassign $point group group_x group_y
        set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
        if {$distance < $first} {
            set second $first
            set first $distance
            set nearest $group
        } elseif {$distance < $second} {
            set second $distance
        }
    }
    if {$first > $reach_dbu_limit} {
        lappend outside [list $first [$inst getName] $nearest]
    }
    if {![dict exists $farthest $nearest] || $first > [lindex [dict get $farthest $nearest] 0]} {
        dict set farthest $nearest [list $first $inst]
    }
    if {![dict exists $farthest_second $nearest] || $second > [lindex [dict get $farthest_second $nearest] 0]} {
        dict set farthest_second $nearest [list $second $inst]
    }
}

# Check the reach of the groups
set reach [list 0 "" ""]
dict for {group entry} $farthest {
    if {[lindex $entry 0] > [lindex $reach 0]} {
        set reach [list {*}$entry $group]
    }
}
lassign $reach distance inst group
if {$inst eq ""} {
    stop "no logic cells to measure the reach from"
}
set distance [um $distance]
set reach_text [format "%.1f um from %s to its nearest group %s" $distance [$inst getName] $group]
if {$distance > $reach_limit} {
    fail "logic cell out of reach: $reach_text, over $reach_limit um ([llength $outside] logic cells out of reach)"
    foreach entry [lrange [lsort -integer -decreasing -index 0 $outside] 1 4] {
        puts [format "spare_map: also out of reach: %.1f um from %s to %s" [um [lindex $entry 0]] {*}[lrange $entry 1 2]]
    }
} else {
    pass "largest distance from a logic cell to its nearest group $reach_text, at most $reach_limit um"
}
set reach_result [list $distance [$inst getName] $group]

# Report the group whose removal would leave the largest distance
set worst_removal ""
foreach group $groups {
    set without 0
    set cell ""
    dict for {other entry} $farthest {
        if {$other ne $group && [lindex $entry 0] > $without} {
            lassign $entry without cell
        }
    }
    if {[dict exists $farthest_second $group] && [lindex [dict get $farthest_second $group] 0] > $without} {
        lassign [dict get $farthest_second $group] without cell
    }
    if {$worst_removal eq "" || $without > [lindex $worst_removal 0]} {
        set worst_removal [list $without $cell $group]
    }
}
lassign $worst_removal without cell group
if {$cell ne "" && $without ne "inf"} {
    puts [format "spare_map: without %s the largest distance would be %.1f um, from %s, %s %.1f um" $group [um $without] \
        [$cell getName] [expr {[um $without] > $reach_limit ? "over" : "within"}] $reach_limit]
}
set checks $failures

# Find the clk leaves
# A leaf is a net of the clk tree, above every clock gate, driven by a buffer or inverter and loading flip-flop
# clock pins alone. The leaves under a parent that also drives an SRAM clock pin belong to that SRAM port. A leaf
# that drives no pin at all counts too, and is reported.
proc is_flop_clock {iterm} {
    set inst [$iterm getInst]
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && ([$inst findITerm Q] ne "NULL" || [$inst findITerm Q_N] ne "NULL")}]
}
set sram_parents {}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {![regexp {^clk[01]$} [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver ne "NULL" && [is_repeater [$driver getMaster]]} {
            lappend sram_parents [[$driver findITerm A] getNet]
        }
    }
}
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    stop "the layout has no clk port"
}
set leaves [dict create]
set sram_leaves 0
set empty_leaves {}
set visited [dict create]
set queue [list [$clock_port getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    set flop_loads 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[is_repeater [$inst getMaster]]} {
            foreach output [signal_pins $inst OUTPUT] {
                if {[$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } elseif {[is_flop_clock $iterm]} {
            incr flop_loads
        }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getMaster]] || $flop_loads != $loads || [llength [$net getBTerms]]} continue
    if {[[$driver findITerm A] getNet] in $sram_parents} {
        incr sram_leaves
        continue
    }
    dict set leaves $net $driver
    if {!$loads} {
        lappend empty_leaves $net
    }
}

# Report the placed stage without a tree
set result_lines [list [list def $layout] [list stage $stage] [list groups [llength $groups]] [list reach {*}$reach_result]]
if {![dict size $leaves] && $stage eq "placed"} {
    puts "spare_map: the layout has no clk leaves yet, so the leaf check does not apply at the placed stage"
    if {$failures} {
        puts "spare_map: $failures failures"
        exit 1
    }
    puts "spare_map: all checks passed"
    exit 0
}
if {![dict size $leaves]} {
    stop "no clk leaves found in $layout"
}
if {$corner eq ""} {
    stop "the layout has [dict size $leaves] clk leaves; set SPARE_CORNER to time them"
}
puts "spare_map: [dict size $leaves] clk leaves, [llength $empty_leaves] of them driving no pin, and $sram_leaves SRAM port leaves left out"

# Read the leaves that a previous round excluded
set excluded {}
if {[info exists ::env(SPARE_EXCLUDE)] && [file exists $::env(SPARE_EXCLUDE)]} {
    set channel [open $::env(SPARE_EXCLUDE)]
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 2} {
            stop "unparsed line in $::env(SPARE_EXCLUDE): $line"
        }
        lappend excluded $line
    }
    close $channel
    puts "spare_map: [llength $excluded] leaves excluded by an earlier round"
}

# List the leaves within reach of each group's flip-flops, nearest first
# A leaf's distance is the larger of the two flip-flops' distances from their clock pins to its nearest pin.
set leaf_points [dict create]
dict for {net driver} $leaves {
    dict set leaf_points $net [lmap iterm [$net getITerms] { iterm_centre $iterm }]
}
set reach_dbu [ord::microns_to_dbu $leaf_reach_limit]
set candidates [dict create]
set excluded_count [dict create]
set clock_pins [dict create]
foreach group $groups {
    set cells [dict get $members $group]
    if {![dict exists $cells dff0] || ![dict exists $cells dff1]} {
        fail "$group has no pair of spare flip-flops to time on a leaf"
        continue
    }
    set pins [lmap kind {dff0 dff1} { [dict get $cells $kind] findITerm CLK }]
    dict set clock_pins $group [lmap iterm $pins { list $iterm [$iterm getNet] }]
    set points [lmap iterm $pins { iterm_centre $iterm }]
    set list {}
    dict for {net leaf_pins} $leaf_points {
        set distance 0
        foreach point $points {
            lassign $point x y
            set nearest inf
            foreach leaf_pin $leaf_pins {
                set nearest [expr {min($nearest, abs($x - [lindex $leaf_pin 0]) + abs($y - [lindex $leaf_pin 1]))}]
            }
            set distance [expr {max($distance, $nearest)}]
        }
        if {$distance > $reach_dbu} continue
        if {[list $group [$net getName]] in $excluded} {
            dict incr excluded_count $group
            continue
        }
        lappend list [list $distance $net]
    }
    dict set candidates $group [lsort -integer -index 0 $list]
}

# Time the layout at the corner
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set limit [dict get $slew_limits $corner]

# Return the worst clock pin transition on a leaf
proc leaf_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL"} {
            stop "the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        if {abs([get_property $pin arrival_max_rise]) > 1e6} {
            stop "no clock arrival at [get_full_name $pin]"
        }
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Extract with the kit's rules for this corner and the kit's via resistances, and time from the written SPEF
# Parasitics go through a file as in sign-off, because timing straight after extraction read about half the
# clock slews.
proc extract_routed {layout corner} {
    set extraction_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $extraction_corners $corner].calibre
    set kit_tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    set channel [open $kit_tech_lef]
    set via_count 0
    set layer ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^LAYER (\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s+TYPE CUT ;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            incr via_count
        }
    }
    close $channel
    if {$via_count != 5} {
        stop "found $via_count cut resistances in $kit_tech_lef, expected 5"
    }
    extract_parasitics -ext_model_file $rules
    set spef [file rootname $layout].spare_map_$corner.spef
    write_spef $spef
    puts "spare_map: extracted with [file tail $rules] and the kit's via resistances into $spef"
    return $spef
}

# Take the base transitions of the routed leaves from their extracted parasitics
set timed_leaves [lsort -unique [concat {*}[lmap {group list} $candidates { lmap entry $list { lindex $entry 1 } }]]]
if {$stage eq "routed"} {
    if {[info exists ::env(SPARE_SPEF)]} {
        set spef $::env(SPARE_SPEF)
        if {![file readable $spef]} {
            stop "cannot read $spef"
        }
    } else {
        set spef [extract_routed $layout $corner]
    }
    read_spef $spef
    puts "spare_map: timing from $spef"
    set extracted [dict create]
    foreach net $timed_leaves {
        dict set extracted $net [leaf_slew $net]
    }
    set method "clock pin transitions are the extracted ones of each leaf plus the increase that placement estimates give for the two spare flip-flops"
} else {
    set method "clock pin transitions are estimated from the placement, without extraction"
}
puts "spare_map: at $corner $method"

# Estimate every net from the placement, before the spare flip-flops join a leaf
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set estimated [dict create]
foreach net $timed_leaves {
    dict set estimated $net [leaf_slew $net]
}

# Move a group's flip-flop clock pins onto a leaf, or back to their own nets
proc hang_flops {group leaf} {
    foreach entry [dict get $::clock_pins $group] {
        lassign $entry iterm own
        $iterm disconnect
        if {$leaf ne ""} {
            $iterm connect $leaf
        } elseif {$own ne "NULL"} {
            $iterm connect $own
        }
    }
}

# Try every group on its nearest leaf, all groups at once, and move on the groups whose leaf fails
# A leaf that two groups pick carries both pairs. When it fails, the groups that joined it last move on to
# their next leaf and the earlier ones stay.
set position [dict create]
set joined [dict create]
set hung [dict create]
set rejected [dict create]
foreach group [dict keys $candidates] {
    dict set position $group 0
    dict set joined $group 1
    dict set hung $group ""
    dict set rejected $group {}
}
set round 0
while 1 {
    incr round
    dict for {group list} $candidates {
        set wanted [lindex $list [dict get $position $group] 1]
        if {$wanted ne [dict get $hung $group]} {
            hang_flops $group $wanted
            dict set hung $group $wanted
        }
    }
    estimate_parasitics -placement
    set on_leaf [dict create]
    dict for {group leaf} $hung {
        if {$leaf ne ""} {
            dict lappend on_leaf $leaf $group
        }
    }
    set values [dict create]
    set moved 0
    set failing 0
    dict for {leaf members_on} $on_leaf {
        set estimate [leaf_slew $leaf]
        set increase [expr {$estimate - [dict get $estimated $leaf]}]
        set value [expr {$stage eq "routed" ? [dict get $extracted $leaf] + $increase : $estimate}]
        dict set values $leaf [list $value $increase]
        if {$value <= $limit} continue
        incr failing
        set latest [tcl::mathfunc::max {*}[lmap group $members_on { dict get $joined $group }]]
        foreach group $members_on {
            if {[dict get $joined $group] != $latest} continue
            dict lappend rejected $group [list $leaf $value]
            dict incr position $group
            dict set joined $group [expr {$round + 1}]
            incr moved
        }
    }
    puts "spare_map: round $round at $corner: [dict size $on_leaf] leaves carry spare flip-flops, $failing over $limit ns, $moved groups move on"
    if {!$moved} break
}

# Report each group's leaf and the worst headroom
set headroom ""
set leafless 0
foreach group $groups {
    if {![dict exists $candidates $group]} continue
    foreach entry [dict get $rejected $group] {
        lappend result_lines [list reject $group [[lindex $entry 0] getName] [lindex $entry 1]]
    }
    set leaf [dict get $hung $group]
    if {$leaf eq ""} {
        set tried [llength [dict get $rejected $group]]
        if {$tried} {
            set best [lindex [lsort -real -index 1 [dict get $rejected $group]] 0]
            set reason [format "%d leaves within %.0f um, the best %.3f ns on %s, over %.2f" $tried $leaf_reach_limit \
                [lindex $best 1] [[lindex $best 0] getName] $limit]
        } else {
            set reason [format "no leaf within %.0f um" $leaf_reach_limit]
        }
        if {[dict exists $excluded_count $group]} {
            append reason ", [dict get $excluded_count $group] more excluded by an earlier round"
        }
        fail "$group has no clk leaf that meets the rule at $corner: $reason"
        lappend result_lines [list none $group $reason]
        incr leafless
        continue
    }
    lassign [lsearch -inline -exact -index 1 [dict get $candidates $group] $leaf] distance
    lassign [dict get $values $leaf] value increase
    set driver [dict get $leaves $leaf]
    set driver_text "[$driver getName] ([string map {sky130_fd_sc_hd__ ""} [[$driver getMaster] getName]])"
    set sinks [expr {[llength [$leaf getITerms]] - 1}]
    if {$leaf in $empty_leaves} {
        set detail "estimated, the leaf drives no other pin"
    } elseif {$stage eq "routed"} {
        set detail [format "%.3f extracted + %.3f estimated" [dict get $extracted $leaf] $increase]
    } else {
        set detail [format "%.3f before, estimated" [dict get $estimated $leaf]]
    }
    puts [format "spare_map: %s leaf %s driven by %s, %.1f um, %d clock pins with the spares, worst %.3f ns (%s), at most %.2f" \
        $group [$leaf getName] $driver_text [um $distance] $sinks $value $detail $limit]
    lappend result_lines [list choose $group [$leaf getName] [$driver getName] [format %.1f [um $distance]] [format %.4f $value] $limit]
    set margin [expr {$limit - $value}]
    if {$headroom eq "" || $margin < [lindex $headroom 0]} {
        set headroom [list $margin $group [$leaf getName]]
    }
}
if {$headroom ne ""} {
    lassign $headroom margin group leaf_name
    puts [format "spare_map: worst headroom at %s %.3f ns below %.2f, %s on %s" $corner $margin $limit $group $leaf_name]
}
if {!$leafless} {
    pass "every group has a clk leaf within $leaf_reach_limit um that stays within $limit ns at $corner with its two flip-flops"
}

# Write the results for the summary of the corners
if {[info exists ::env(SPARE_RESULT)]} {
    set channel [open $::env(SPARE_RESULT).part w]
    puts $channel [list corner $corner]
    puts $channel [list method $method]
    puts $channel [list checks $checks]
    foreach line $result_lines {
        puts $channel $line
    }
    puts $channel end
    close $channel
    file rename -force $::env(SPARE_RESULT).part $::env(SPARE_RESULT)
}

if {$failures} {
    puts "spare_map: $failures failures at $corner"
    exit 1
}
puts "spare_map: all checks passed at $corner"
