# Seeded trunk spacing fault

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/trunks.tcl
source scripts/layer_shapes.tcl
foreach name {TRUNK_DEF TRUNK_SPACING_LOG TRUNK_SPACING_COPY TRUNK_SPACING_SEED} {
    if {![info exists ::env($name)]} {
        error "trunk_spacing_seed: $name is not set"
    }
}
set routed_def $::env(TRUNK_DEF)
if {![file readable $routed_def]} {
    error "trunk_spacing_seed: cannot read $routed_def"
}

# Take the trunks that already fail spacing from the report of the real layout
# Such a trunk's worst gap could hide the seeded one, so it is never picked.
set log [open $::env(TRUNK_SPACING_LOG)]
set report [read $log]
close $log
if {![regexp -line {^trunk_report: ([0-9]+ spacing faults|every trunk shape .* keeps)} $report]} {
    error "trunk_spacing_seed: $::env(TRUNK_SPACING_LOG) has no spacing summary"
}
set failing [regexp -all -inline -line {^trunk_report: FAIL (\S+) spacing } $report]
set failing [lmap {line name} $failing { set name }]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_view_dir/$master.lef
}
read_def $routed_def
puts "trunk_spacing_seed: reading $routed_def, [llength $failing] trunks already fail spacing"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set seed_name trunk_spacing_seed
if {[$block findNet $seed_name] ne "NULL"} {
    error "trunk_spacing_seed: the layout already has a net $seed_name"
}
# Size the seeded wire
# It runs halfway between the layer spacing and the trunk spacing from the segment, and stops 2 um inside the
# segment's ends to keep clear of the vias that the segment ends on.
set layer_name [lindex [split $trunk_layers -] 0]
set layer [$tech findLayer $layer_name]
set width [$layer getWidth]
set limit [expr {$trunk_spacing_factor * [$layer getSpacing]}]
set gap [expr {($limit + [$layer getSpacing]) / 2}]
set margin [ord::microns_to_dbu 2]
set shortest [ord::microns_to_dbu 10]
set trunk_names [lsort [lmap net [trunk_nets] { $net getName }]]
set shapes [dict get [layer_shapes [list $layer_name] $trunk_names] $layer_name]
set die [$block getDieArea]

# Return whether a box, grown by the limit, meets no shape on the layer but the given one, and that only once
proc free_room {xlo ylo xhi yhi own} {
    global shapes limit
    set met 0
    foreach shape $shapes {
        lassign $shape other_xlo other_ylo other_xhi other_yhi
        if {$other_xhi <= $xlo - $limit || $other_xlo >= $xhi + $limit || $other_yhi <= $ylo - $limit || $other_ylo >= $yhi + $limit} continue
        if {[lrange $shape 0 4] ne $own || [incr met] > 1} {
            return 0
        }
    }
    return $met
}

# Pick the first trunk segment of the layer by net name, at least 10 um long, with free room on one side
set seed {}
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach name $trunk_names {
    set net [$block findNet $name]
    if {$name in $failing || [$net getWire] eq "NULL"} continue
    odb::dbWirePathItr_begin $paths [$net getWire]
    while {![llength $seed] && [odb::dbWirePathItr_getNextPath $paths $path]} {
        while {![llength $seed] && [odb::dbWirePathItr_getNextShape $paths $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            lassign $box xlo ylo xhi yhi
            set horizontal [expr {$xhi - $xlo > $yhi - $ylo}]
            if {max($xhi - $xlo, $yhi - $ylo) < $shortest} continue

            # Try the low side first, then the high side
            foreach side {-1 1} {
                if {$horizontal} {
                    set y [expr {$side < 0 ? $ylo - $gap - $width / 2 : $yhi + $gap + $width / 2}]
                    set wire [list [expr {$xlo + $margin}] [expr {$y - $width / 2}] [expr {$xhi - $margin}] [expr {$y + $width / 2}]]
                    set points [list [expr {$xlo + $margin + $width / 2}] $y [expr {$xhi - $margin - $width / 2}] $y]
                } else {
                    set x [expr {$side < 0 ? $xlo - $gap - $width / 2 : $xhi + $gap + $width / 2}]
                    set wire [list [expr {$x - $width / 2}] [expr {$ylo + $margin}] [expr {$x + $width / 2}] [expr {$yhi - $margin}]]
                    set points [list $x [expr {$ylo + $margin + $width / 2}] $x [expr {$yhi - $margin - $width / 2}]]
                }
                lassign $wire wire_xlo wire_ylo wire_xhi wire_yhi
                if {$wire_xlo < [$die xMin] || $wire_ylo < [$die yMin] || $wire_xhi > [$die xMax] || $wire_yhi > [$die yMax]} continue
                if {[free_room {*}$wire [concat $box $name]]} {
                    set seed [list $name $points]
                    break
                }
            }
        }
    }
    if {[llength $seed]} break
}
if {![llength $seed]} {
    error "trunk_spacing_seed: no trunk segment on $layer_name with free room beside it"
}

# Lay the seeded wire as a net of its own and write the copy
lassign $seed trunk_name points
set net [odb::dbNet_create $block $seed_name]
$net setSigType SIGNAL
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
lassign $points x1 y1 x2 y2
$encoder addPoint $x1 $y1
$encoder addPoint $x2 $y2
$encoder end
puts [format "trunk_spacing_seed: laid %s on %s %.3f um beside %s, from (%.3f, %.3f) to (%.3f, %.3f)" $seed_name $layer_name \
    [ord::dbu_to_microns $gap] $trunk_name [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
write_def $::env(TRUNK_SPACING_COPY)
set out [open $::env(TRUNK_SPACING_SEED) w]
puts $out "$seed_name $trunk_name"
close $out
puts "trunk_spacing_seed: wrote $::env(TRUNK_SPACING_COPY)"
