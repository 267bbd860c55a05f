# Link reset change stage
#
# Wires the link reset change into the routed base layout (finish.odb), which the flow builds from the base
# design's RTL and constraints:
# - each link reset synchronizer clears at once only with its own port reset: its two flip-flops move to the
#   clear net of that domain's own reset synchronizer, which is the port reset or scan_mode;
# - its first stage takes the other port reset at its clock edges, through a chain of delay cells that holds
#   the path past that clock's insertion;
# - the ring node's read and write actions are qualified with the link reset, by a gate on each action
#   register's output that now feeds the out-byte, commit and data-gate logic.
# Only the new cells move; fill is taken out round them and laid again. The changed nets are routed alone on
# met1 to met3, and every other wire stays as it was.

source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/change.tcl
source flow/checks.tcl
source flow/scenes.tcl
source flow/clock_tree.tcl

read_db $build_dir/finish.odb
set ::clock_tree_built 1
read_scenes $change_constraints $build_dir/link_reset_constraints.log
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Read the layout tool's route check and its way of holding a net to its layers
proc hold_net_layers {layers names} {}
proc check_routes {report} {
    error "no route check for this layout tool"
}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/routes.tcl]} {
    source $::env(LAYOUT_HOOKS)/routes.tcl
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Find a register of the RTL by the name that synthesis gave it
# A tie cell that synthesis put beside a register takes its name with a suffix, so only flip-flops count.
proc register {name} {
    set prefix "$name\$"
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isSequential] && [string equal -length [string length $prefix] $prefix [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "change: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "change: [$inst getName]/$pin is open"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "change: [$net getName] has no driver"
}

# Loads of a net, as iterms, without antenna diodes
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            lappend found $iterm
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Follow a port through the buffers that repair put on it, to the first net that feeds logic
proc port_net {port} {
    set net [[$::block findBTerm $port] getNet]
    while 1 {
        set next [loads $net]
        if {[llength $next] != 1} break
        set cell [[lindex $next 0] getInst]
        if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$cell getMaster] getName]]} break
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return $net
}

set changed {}
set new_cells {}
set new_nets {}
set moved_pins 0

proc move_pin {iterm net} {
    lappend ::changed [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
    incr ::moved_pins
}

proc new_cell {master_name name aim} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "change: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lassign $aim x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
    lappend ::changed $net
    return $net
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "change: [$inst getName] has no output"
}
set db [ord::get_db]

# Count the router's faults on the base layout, which the change must not add to
check_routes $build_dir/link_reset_base_check.rpt
set channel [open $build_dir/link_reset_base_check.rpt]
set base_markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "change: $base_markers router violations on the base layout"

global_route -start_incremental

# Clear each link reset synchronizer with its own domain's reset
# The core and ring reset synchronizers clear on their own port reset or scan_mode, which is what each link
# reset synchronizer now needs.
set syncs {}
foreach {domain own_reset other_port} {core u_core_reset ring_rst_n ring u_ring_reset rst_n} {
    set own_clear [pin_net [register $own_reset.first_stage] RESET_B]
    if {[pin_net [register $own_reset.second_stage] RESET_B] ne $own_clear} {
        error "change: the two flip-flops of $own_reset clear on different nets"
    }
    set first [register u_link_reset_$domain.first_stage]
    set second [register u_link_reset_$domain.second_stage]
    foreach flop [list $first $second] {
        move_pin [$flop findITerm RESET_B] $own_clear
    }
    puts "change: u_link_reset_$domain clears on [$own_clear getName], the clear of $own_reset"
    dict set syncs $domain [list $first $other_port]
}

# Feed each first stage the other port reset through its delay chain, placed beside the first stage
foreach domain {core ring} {
    lassign [dict get $syncs $domain] first other_port
    set source [port_net $other_port]
    set old_data [pin_net $first D]
    if {[[driver $old_data] getMaster] ne [$db findMaster sky130_fd_sc_hd__conb_1]} {
        error "change: u_link_reset_$domain.first_stage takes [$old_data getName], not a tie cell"
    }
    set net $source
    set aim [centre $first]
    for {set index 1} {$index <= [dict get $change_delays $domain]} {incr index} {
        set cell [new_cell $change_delay_cell link_reset_${domain}_delay$index $aim]
        [$cell findITerm A] connect $net
        lappend changed $net
        set net [new_net link_reset_${domain}_delay${index}_out]
        [output_iterm $cell] connect $net
    }
    move_pin [$first findITerm D] $net
    puts "change: u_link_reset_$domain.first_stage takes $other_port from [$source getName] through\
        [dict get $change_delays $domain] delay cells"
}

# Qualify the ring node's read and write actions with the link reset
# The active-high link reset of the ring domain is the nor2 of the ring synchronizer's second stage and
# scan_mode. Every load of an action register moves to the gated action, but for the gate that computes its own
# next state, which the link reset already clears, and the scan data pin of the next flip-flop in its chain.
set second_ring [pin_net [register u_link_reset_ring.second_stage] Q]
set reset_gates [lmap iterm [loads $second_ring] {
    expr {[regexp {__nor2_[0-9]+$} [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}
}]
if {[llength $reset_gates] != 1} {
    error "change: [llength $reset_gates] nor2 gates take the ring link synchronizer's second stage"
}
set link_reset [[output_iterm [lindex $reset_gates 0]] getNet]
puts "change: the ring link reset, active high, is [$link_reset getName]"
foreach action {read write} {
    set flop [register u_ring.acting_$action]
    set acting [pin_net $flop Q]
    set next_state [driver [pin_net $flop D]]
    set moving {}
    foreach iterm [loads $acting] {
        if {[$iterm getInst] eq $next_state || [[$iterm getMTerm] getName] eq "SCD"} continue
        lappend moving $iterm
    }
    if {![llength $moving]} {
        error "change: u_ring.acting_$action has no load to move"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $moving {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set aim [list [expr {$sum_x / [llength $moving]}] [expr {$sum_y / [llength $moving]}]]
    set gate [new_cell $change_gate_cell link_reset_${action}_gate $aim]
    [$gate findITerm A] connect $link_reset
    [$gate findITerm B_N] connect $acting
    lappend changed $link_reset $acting
    set gated [new_net u_ring.link_reset_${action}]
    [output_iterm $gate] connect $gated
    foreach iterm $moving {
        move_pin $iterm $gated
    }
    puts "change: u_ring.acting_$action reaches [llength $moving] loads through [$gate getName]"
}

# Place the new cells
# Fill round each new cell's aim is taken out, every other cell is locked, and the placer puts the new cells
# into the room; fill is then laid again in what is left.
set fill_masters [concat $decap_cells $narrow_fill_cells]
set window [ord::microns_to_dbu $change_window]
set removed_fill {}
foreach cell $new_cells {
    lassign [centre $cell] x y
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill_masters} continue
        set box [$inst getBBox]
        if {[$box xMax] < $x - $window || [$box xMin] > $x + $window || [$box yMax] < $y - $window || [$box yMin] > $y + $window} continue
        lappend removed_fill [$inst getName]
        odb::dbInst_destroy $inst
    }
}
puts "change: [llength $removed_fill] fill cells taken out round [llength $new_cells] new cells"
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
set_placement_padding -masters $padded_cells -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set fill_before [llength [$block getInsts]]
filler_placement -prefix LINK_FILL_ $fill_masters
puts "change: [expr {[llength [$block getInsts]] - $fill_before}] fill cells laid again"
global_connect
foreach cell $new_cells {
    lassign [centre $cell] x y
    puts [format "change: %s (%s) at %.2f %.2f" [$cell getName] [[$cell getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Route the changed nets alone
# Every other signal net is marked special for the route, which the router leaves as it is.
set changed [lsort -unique $changed]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set changed_names [lsort [lmap net $changed { $net getName }]]
hold_net_layers $change_layers $changed_names
global_route -end_incremental
set others {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $changed} continue
    $net setSpecial
    lappend others $net
}
detailed_route -output_drc $build_dir/link_reset_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
foreach net $others {
    $net clearSpecial
}
set channel [open $build_dir/link_reset_nets.txt w]
puts $channel [join $changed_names \n]
close $channel
puts "change: routed [llength $changed] nets again, [llength $others] signal nets held"

# Count what the router left
check_routes $build_dir/link_reset_check.rpt
set channel [open $build_dir/link_reset_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "change: $markers router violations left, $base_markers on the base layout"
set antennas [check_antennas]
puts "change: $antennas antenna violations"
check_placement
check_supplies $power_net $ground_net

# Time the extracted routes, and the hold of each delay chain
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes "extracted"
set short {}
foreach domain {core ring} {
    set pin "[string map {\\ {}} [[register u_link_reset_$domain.first_stage] getName]]/D"
    foreach {scene corner library} $scene_corners {
        report_checks -path_delay min -to [get_pins $pin] -scene $scene -fields {slew cap} -digits 3
    }
}
foreach {scene corner library} $scene_corners {
    if {[worst_slack -min -scene $scene] < 0} {
        lappend short $scene
    }
}

write_db $build_dir/link_reset.odb
write_def $build_dir/link_reset.def
write_verilog $build_dir/link_reset.v
if {$markers > $base_markers || $antennas || [llength $short]} {
    error "change: $markers router violations ($base_markers on the base layout), $antennas antenna violations,\
        hold short at [llength $short] scenes"
}
