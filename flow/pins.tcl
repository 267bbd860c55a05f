# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]
set tech [ord::get_db_tech]

# Read the pin order
set channel [open $pin_file]
set lines [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel
set south {}
set west {}
foreach line $lines {
    lassign [split $line ,] edge order port
    if {[$block findBTerm $port] eq "NULL"} {
        error "$pin_file names $port, which the design lacks"
    }
    switch -- $edge {
        south { lappend south [list $order $port] }
        west { lappend west [list $order $port] }
        default { error "$pin_file: unknown edge $edge for $port" }
    }
}
set south [lmap entry [lsort -integer -index 0 $south] { lindex $entry 1 }]
set west [lmap entry [lsort -integer -index 0 $west] { lindex $entry 1 }]
if {[llength $south] + [llength $west] != [llength [$block getBTerms]]} {
    error "$pin_file places [expr {[llength $south] + [llength $west]}] of [llength [$block getBTerms]] ports"
}

# Return the routing track of a layer nearest to a coordinate across its direction
proc on_track {layer_name coordinate} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set pitch [ord::dbu_to_microns [$layer getPitch]]
    set offset [ord::dbu_to_microns [$layer getOffset]]
    return [expr {$offset + round(($coordinate - $offset) / $pitch) * $pitch}]
}

# Place the south edge, one run for each interface, centred where its logic lies
set runs {}
foreach port $south {
    set interface [lindex [split $port _] 0]
    dict lappend runs $interface $port
}
foreach {interface ports} $runs {
    if {![dict exists $south_interface_centre $interface]} {
        error "no centre set for the south interface $interface"
    }
    set centre [expr {$core_left + [dict get $south_interface_centre $interface] * $core_width}]
    set x [expr {$centre - ([llength $ports] - 1) * $south_pin_pitch / 2.0}]
    foreach port $ports {
        place_pin -pin_name $port -layer $south_pin_layer -location [list [on_track $south_pin_layer $x] 0] -force_to_die_boundary
        set x [expr {$x + $south_pin_pitch}]
    }
    puts "pins: $interface, [llength $ports] pins on the south edge from x [format %.1f [expr {$x - [llength $ports] * $south_pin_pitch}]]"
}

# Place the west edge, from clk northwards
set y [expr {$core_bottom + $west_pin_start * $core_height}]
foreach port $west {
    place_pin -pin_name $port -layer $west_pin_layer -location [list 0 [on_track $west_pin_layer $y]] -force_to_die_boundary
    set y [expr {$y + $west_pin_pitch}]
}
if {$y > $core_bottom + $core_height} {
    error "the west pins run past the core"
}
puts "pins: [llength $west] pins on the west edge up to y [format %.1f $y]"
