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

set tech [ord::get_db_tech]
lassign [lmap name [split $trunk_layers -] { [$tech findLayer $name] getRoutingLevel }] low_level high_level
set failures 0
set trunks [trunk_nets]
if {![llength $trunks]} {
    puts "trunk_report: FAIL no clock trunk nets found"
    exit 1
}

# Check the trunk rule itself
set rule [[ord::get_db_block] findNonDefaultRule $trunk_rule]
if {$rule eq "NULL"} {
    puts "trunk_report: FAIL the layout has no rule $trunk_rule"
    exit 1
}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low_level || $level > $high_level} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        puts "trunk_report: FAIL rule $trunk_rule has no entry for [$layer getName]"
        incr failures
        continue
    }
    set width [$layer_rule getWidth]
    set spacing [$layer_rule getSpacing]
    set result pass
    if {$width < $trunk_width_factor * [$layer getWidth] || $spacing < $trunk_spacing_factor * [$layer getSpacing]} {
        set result FAIL
        incr failures
    }
    puts [format "trunk_report: %s rule %s on %s: width %.3f um, spacing %.3f um (layer %.3f, %.3f)" $result $trunk_rule \
        [$layer getName] [ord::dbu_to_microns $width] [ord::dbu_to_microns $spacing] \
        [ord::dbu_to_microns [$layer getWidth]] [ord::dbu_to_microns [$layer getSpacing]]]
}

# List each trunk net's wire length by layer and width
# A trunk runs on its own layers at double width. Below them it may have only the stack of vias that reaches each
# cell pin, with the square pads that the vias land on: any segment of wire that joins two points on li1 to
# met3 fails, however short.
puts [format "trunk_report: %-40s %-6s %8s %10s  %s" net layer width_um length_um result]
set totals {}
foreach net $trunks {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "trunk_report: FAIL $name has no routed wire"
        incr failures
        continue
    }
    set net_rule [$net getNonDefaultRule]
    if {$net_rule eq "NULL" || [$net_rule getName] ne $trunk_rule} {
        puts "trunk_report: FAIL $name does not carry rule $trunk_rule"
        incr failures
    }
    set groups {}
    set pads 0
    set access_vias 0
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            if {[[$tech findLayer [lindex $shape 2]] getRoutingLevel] < $low_level} {
                incr access_vias
            }
            continue
        }
        lassign $shape kind layer_name width length
        set level [[$tech findLayer $layer_name] getRoutingLevel]
        if {$level < $low_level && $length == 0} {
            incr pads
            continue
        }
        dict set groups [list $layer_name $width] [expr {[dict exists $groups [list $layer_name $width]] ? [dict get $groups [list $layer_name $width]] + $length : $length}]
    }
    foreach key [lsort -index 0 [dict keys $groups]] {
        lassign $key layer_name width
        set layer [$tech findLayer $layer_name]
        set level [$layer getRoutingLevel]
        set length [dict get $groups $key]
        set result pass
        if {$level < $low_level || $level > $high_level} {
            set result "FAIL wire off $trunk_layers"
        } elseif {$width < $trunk_width_factor * [$layer getWidth]} {
            set result "FAIL under [format %.3f [ord::dbu_to_microns [expr {$trunk_width_factor * [$layer getWidth]}]]] um"
        }
        if {$result ne "pass"} {
            incr failures
        }
        dict set totals [list $layer_name $width [lindex $result 0]] [expr {[dict exists $totals [list $layer_name $width [lindex $result 0]]] ? [dict get $totals [list $layer_name $width [lindex $result 0]]] + $length : $length}]
        puts [format "trunk_report: %-40s %-6s %8.3f %10.2f  %s" $name $layer_name [ord::dbu_to_microns $width] [ord::dbu_to_microns $length] $result]
    }
    puts "trunk_report: $name has $access_vias pin access vias and $pads landing pads below $trunk_layers"
}

# Sum all trunks by layer and width
foreach key [lsort -index 0 [dict keys $totals]] {
    lassign $key layer_name width result
    puts [format "trunk_report: total %-6s %8.3f um wide %10.1f um  %s" $layer_name [ord::dbu_to_microns $width] [ord::dbu_to_microns [dict get $totals $key]] $result]
}
puts "trunk_report: [llength $trunks] trunk nets"
if {$failures} {
    puts "trunk_report: $failures failures"
    exit 1
}
puts "trunk_report: every trunk wire is on $trunk_layers at double width or more, with only pin access vias below"
