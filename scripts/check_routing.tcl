# Routed layer check

source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/trunks.tcl
set routed_def $build_dir/final.def
if {[info exists ::env(CHECK_ROUTED_DEF)]} {
    set routed_def $::env(CHECK_ROUTED_DEF)
}
if {![file readable $routed_def]} {
    error "check_routing: cannot read $routed_def"
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_view_dir/$master.lef
}
read_def $routed_def
puts "check_routing: reading $routed_def"

# Check that every signal net, leaf clock nets included, keeps to the signal layers
# The clock trunks are held to their own layers by the trunk report.
lassign [split $signal_layers -] low high
set low_level [[[ord::get_db_tech] findLayer $low] getRoutingLevel]
set high_level [[[ord::get_db_tech] findLayer $high] getRoutingLevel]
set trunks [trunk_nets]
set trunk_names [lmap net $trunks { $net getName }]
set checked 0
set unrouted 0
set offending {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $trunk_names} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
        }
        continue
    }
    incr checked
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] ne "segment"} continue
        set level [[[ord::get_db_tech] findLayer [lindex $shape 1]] getRoutingLevel]
        if {$level < $low_level || $level > $high_level} {
            dict lappend offending [$net getName] [lindex $shape 1]
        }
    }
}
puts "check_routing: $checked signal nets checked, [llength $trunks] trunk nets left to the trunk report"
set failures 0
if {$checked == 0} {
    puts "check_routing: FAIL no routed signal net"
    incr failures
}
if {$unrouted} {
    puts "check_routing: FAIL $unrouted signal nets with several pins have no wire"
    incr failures
}
dict for {name layers} $offending {
    puts "check_routing: FAIL $name runs on [join [lsort -unique $layers] {, }]"
    incr failures
}
if {$failures} {
    puts "check_routing: $failures failures"
    exit 1
}
puts "check_routing: every signal wire lies on $signal_layers"
