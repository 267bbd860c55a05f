# Clock trunk report

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/trunks.tcl
source scripts/layer_shapes.tcl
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

# Collect every shape on the trunk layers
# Each trunk shape on these layers, wire at its drawn width with its end extensions, via enclosure or patch, must
# keep twice the layer's minimum spacing from every shape of another net, the power grid and macros included.
set spacing_layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $low_level && $level <= $high_level} {
        lappend spacing_layers [$layer getName]
    }
}
set shapes [layer_shapes $spacing_layers [lmap net $trunks { $net getName }]]
set kinds {signal trunk grid "macro pin" obstruction}
set bin_size [ord::microns_to_dbu 10]
set dbu_per_micron [[ord::get_db_block] getDbUnitsPerMicron]
set worst {}
set pairs {}
set kind_pairs {}
set kind_nets {}
set unmeasured 0

foreach layer_name $spacing_layers {
    set layer [$tech findLayer $layer_name]
    set limit [expr {$trunk_spacing_factor * [$layer getSpacing]}]
    if {$limit <= 0} {
        puts "trunk_report: FAIL $layer_name has no minimum spacing in the technology"
        incr failures
        incr unmeasured
        continue
    }

    # Sort the layer's shapes into bins
    array unset bins
    set layer_shapes [dict get $shapes $layer_name]
    set trunk_shapes {}
    set index 0
    foreach shape $layer_shapes {
        lassign $shape xlo ylo xhi yhi net kind
        for {set column [expr {$xlo / $bin_size}]} {$column <= $xhi / $bin_size} {incr column} {
            for {set row [expr {$ylo / $bin_size}]} {$row <= $yhi / $bin_size} {incr row} {
                lappend bins($column,$row) $index
            }
        }
        if {$kind eq "trunk"} {
            lappend trunk_shapes $index
        }
        incr index
    }
    puts [format "trunk_report: spacing on %s: %d trunk shapes against %d other shapes, limit %.3f um" $layer_name \
        [llength $trunk_shapes] [expr {[llength $layer_shapes] - [llength $trunk_shapes]}] [expr {$limit / double($dbu_per_micron)}]]
    if {![llength $trunk_shapes] || [llength $layer_shapes] == [llength $trunk_shapes]} {
        puts "trunk_report: FAIL no trunk shapes or nothing else to measure them against on $layer_name"
        incr failures
        incr unmeasured
        continue
    }

    # Find every other net's shape closer than the limit to each trunk shape
    set limit_square [expr {$limit * $limit}]
    foreach index $trunk_shapes {
        lassign [lindex $layer_shapes $index] xlo ylo xhi yhi net
        array unset seen
        for {set column [expr {($xlo - $limit) / $bin_size}]} {$column <= ($xhi + $limit) / $bin_size} {incr column} {
            for {set row [expr {($ylo - $limit) / $bin_size}]} {$row <= ($yhi + $limit) / $bin_size} {incr row} {
                if {![info exists bins($column,$row)]} continue
                foreach other $bins($column,$row) {
                    if {[info exists seen($other)]} continue
                    set seen($other) 1
                    lassign [lindex $layer_shapes $other] other_xlo other_ylo other_xhi other_yhi other_net kind label
                    if {$other_net eq $net} continue
                    set dx [expr {max(0, $other_xlo - $xhi, $xlo - $other_xhi)}]
                    set dy [expr {max(0, $other_ylo - $yhi, $ylo - $other_yhi)}]
                    set square [expr {$dx * $dx + $dy * $dy}]
                    if {$square >= $limit_square} continue

                    # Place the pair at the middle of its gap, or of its overlap
                    set x [expr {($other_xlo > $xhi ? $xhi + $other_xlo : $other_xhi < $xlo ? $xlo + $other_xhi : max($xlo, $other_xlo) + min($xhi, $other_xhi)) / 2.0}]
                    set y [expr {($other_ylo > $yhi ? $yhi + $other_ylo : $other_yhi < $ylo ? $ylo + $other_yhi : max($ylo, $other_ylo) + min($yhi, $other_yhi)) / 2.0}]
                    dict incr pairs $net
                    if {![dict exists $worst $net] || $square < [lindex [dict get $worst $net] 0]} {
                        dict set worst $net [list $square $label $kind $layer_name $x $y $limit]
                    }

                    # Count a pair of trunks once, from the trunk first by name
                    if {$kind ne "trunk" || [string compare $net $other_net] < 0} {
                        dict incr kind_pairs [list $layer_name $kind]
                    }
                    dict set kind_nets [list $layer_name $kind] $net 1
                    if {$kind eq "trunk"} {
                        dict set kind_nets [list $layer_name $kind] $other_net 1
                    }
                }
            }
        }
    }
}
array unset bins

# List each trunk net's closest neighbour under the limit
foreach name [lsort [dict keys $worst]] {
    lassign [dict get $worst $name] square label kind layer_name x y limit
    set count [dict get $pairs $name]
    puts [format "trunk_report: FAIL %s spacing %.3f um to %s (%s) on %s at (%.3f, %.3f), %d shape %s under %.3f um" \
        $name [expr {sqrt($square) / $dbu_per_micron}] $label $kind $layer_name [expr {$x / $dbu_per_micron}] [expr {$y / $dbu_per_micron}] \
        $count [expr {$count == 1 ? "pair" : "pairs"}] [expr {$limit / double($dbu_per_micron)}]]
    incr failures
}

# Sum the spacing faults by layer and neighbour kind
set fault_count 0
foreach layer_name $spacing_layers {
    foreach kind $kinds {
        set key [list $layer_name $kind]
        set count [expr {[dict exists $kind_pairs $key] ? [dict get $kind_pairs $key] : 0}]
        set nets [expr {[dict exists $kind_nets $key] ? [dict size [dict get $kind_nets $key]] : 0}]
        incr fault_count $count
        puts [format "trunk_report: spacing total %-6s %-12s %6d shape pairs on %3d trunk nets" $layer_name $kind $count $nets]
    }
}
if {$fault_count} {
    puts "trunk_report: $fault_count spacing faults on [dict size $worst] trunk nets"
} elseif {$unmeasured} {
    puts "trunk_report: spacing unmeasured on $unmeasured of the layers $trunk_layers"
} else {
    puts "trunk_report: every trunk shape on $trunk_layers keeps $trunk_spacing_factor times the layer spacing"
}
if {$failures} {
    puts "trunk_report: $failures failures"
    exit 1
}
puts "trunk_report: every trunk wire is on $trunk_layers at double width or more, with only pin access vias below"
