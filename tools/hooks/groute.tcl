# laypnr hook of the global route stage

# Hold the clock trunks to met4 and met5
# laypnr's routers let nets under set_routing_layers -clock wander to met1 when met5 is crowded, and
# set_net_routing, its own command, holds each net to its layers.
set_net_routing -layers $trunk_layers [lmap net $trunks { $net getName }]
puts "route: [llength $trunks] clock trunk nets held to $trunk_layers"

# Bound each trunk's length by its pins' half perimeter (flow/settings/route.tcl)
# laypnr routes nets with a bound length first, and they give way last, so the trunks keep straight runs on met5.
foreach net $trunks {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set half [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set_net_routing -max_length [format %.1f [expr {$half * $trunk_length_factor + $trunk_length_slack}]] [$net getName]
}
puts "route: [llength $trunks] clock trunk nets bounded to $trunk_length_factor times their half perimeter and $trunk_length_slack um"

# Hold every other signal and clock net to met1 to met4
# The detailed router takes met5 as its top layer for the trunks, and would use it for other nets too.
set held [lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || $net in $trunks || $net in $sram_leaf_nets} continue
    $net getName
}]
set_net_routing -layers $signal_layers $held
puts "route: [llength $held] other nets held to $signal_layers"

# Keep the SRAM leaf nets on met3 and met4
# Each goes round its macro, and on met1 or met2 its resistance alone would slow the clock edges past
# 0.15 ns at the typical corner.
set_net_routing -layers $sram_leaf_layers [lmap net $sram_leaf_nets { $net getName }]
puts "route: [llength $sram_leaf_nets] SRAM leaf nets held to $sram_leaf_layers"
