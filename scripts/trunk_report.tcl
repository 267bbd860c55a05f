# Clock trunk report

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/trunks.tcl
set routed_def $build_dir/final.def
if {[info exists ::env(TRUNK_DEF)]} {
    set routed_def $::env(TRUNK_DEF)
}
if {![file readable $routed_def]} {
    error "trunk_report: cannot read $routed_def"
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_view_dir/$master.lef
}
read_def $routed_def
puts "trunk_report: reading $routed_def"

set allowed [lmap name [split $trunk_layers -] { [ord::get_db_tech] findLayer $name }]
lassign $allowed low high
set allowed_levels [list [$low getRoutingLevel] [$high getRoutingLevel]]
set failures 0
set trunks [trunk_nets]
if {![llength $trunks]} {
    puts "trunk_report: FAIL no clock trunk nets found"
    exit 1
}

# List each trunk net's wires by layer and width, and its vias by cut layer
# A wire is a routed segment; vias and their landing pads down to the buffer pins are counted apart.
puts [format "trunk_report: %-36s %-6s %8s %10s %8s  %s" net layer width length segments result]
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "trunk_report: FAIL [$net getName] has no routed wire"
        incr failures
        continue
    }
    set rule [$net getNonDefaultRule]
    set groups {}
    set vias {}
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            dict incr vias [lindex $shape 1]
            continue
        }
        lassign $shape kind layer_name width length
        set key [list $layer_name $width]
        dict set groups $key length [expr {[dict exists $groups $key length] ? [dict get $groups $key length] + $length : $length}]
        dict set groups $key count [expr {[dict exists $groups $key count] ? [dict get $groups $key count] + 1 : 1}]
    }
    foreach key [lsort [dict keys $groups]] {
        lassign $key layer_name width
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set least [expr {$trunk_width_factor * [$layer getWidth]}]
        set level [$layer getRoutingLevel]
        set result pass
        if {$level < [lindex $allowed_levels 0] || $level > [lindex $allowed_levels 1]} {
            set result "FAIL off $trunk_layers"
        } elseif {$width < $least} {
            set result "FAIL under [ord::dbu_to_microns $least] um"
        }
        if {$result ne "pass"} {
            incr failures
        }
        puts [format "trunk_report: %-36s %-6s %8.3f %10.1f %8d  %s" [$net getName] $layer_name \
            [ord::dbu_to_microns $width] [ord::dbu_to_microns [dict get $groups $key length]] [dict get $groups $key count] $result]
    }
    set via_text [join [lmap {name count} $vias { format "%s x%d" $name $count }] {, }]
    puts "trunk_report: [$net getName] rule [expr {$rule eq "NULL" ? "none" : [$rule getName]}], vias: $via_text"
    if {$rule eq "NULL" || [$rule getName] ne $trunk_rule} {
        puts "trunk_report: FAIL [$net getName] does not carry rule $trunk_rule"
        incr failures
    }
}

puts "trunk_report: [llength $trunks] trunk nets"
if {$failures} {
    puts "trunk_report: $failures failures"
    exit 1
}
puts "trunk_report: every trunk wire is on $trunk_layers at double width or more"
