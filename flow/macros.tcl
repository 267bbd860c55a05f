# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Return the one macro of a master whose name matches a pattern
proc find_macro {role master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro role $role: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# Return the row-grid bottom edge nearest below limit whose top edge follows the routing pitch
proc macro_bottom {limit height} {
    global core_bottom row_height
    set row [expr {int(floor(($limit - $core_bottom) / $row_height + 1e-6))}]
    for {set step 0} {$step < 40} {incr step} {
        set bottom [expr {$core_bottom + ($row - $step) * $row_height}]
        if {[top_edge_fits [expr {$bottom + $height}]]} {
            return $bottom
        }
    }
    error "no row below $limit um puts a top edge on the routing pitch"
}

# Snap a left edge to the site grid, eastwards
proc site_left {x} {
    global core_left site_width
    return [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
}

# Check that every macro has a role
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != [llength $north_row] / 3 + [llength $middle_row] / 3} {
    error "the design has $macro_count macros, the floorplan places [expr {[llength $north_row] / 3 + [llength $middle_row] / 3}]"
}

# Place the north row
# History macros sit at the west core edge and map macros at the east, each pair 60 um apart, so that no row
# narrower than a tap pitch is left at the edges. The channel between the pairs takes the rest. A channel above
# the row holds the ties of the unused read ports.
foreach {role master pattern} $north_row {
    set inst [find_macro $role $master $pattern]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    dict set north_macros $role [list $inst $width $height]
}
set roles [dict keys $north_macros]
set north_bottom [macro_bottom [expr {$core_top - $north_channel - $height}] $height]
set west_x $core_left
foreach role [lrange $roles 0 1] {
    lassign [dict get $north_macros $role] inst width height
    place_macro -macro_name [$inst getName] -location [list $west_x $north_bottom] -orientation $macro_orientation -exact
    set west_x [site_left [expr {$west_x + $width + $macro_spacing}]]
}
set east_x $core_right
foreach role [lreverse [lrange $roles 2 3]] {
    lassign [dict get $north_macros $role] inst width height
    set east_x [expr {$core_left + floor(($east_x - $width - $core_left) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $east_x $north_bottom] -orientation $macro_orientation -exact
    set east_x [expr {$east_x - $macro_spacing}]
}
set central_channel [expr {$east_x + $macro_spacing - ($west_x - $macro_spacing)}]
puts "macros: north row at y [format %.2f $north_bottom], central channel [format %.1f $central_channel] um"

# Place the middle row
# The five macros are spread evenly across the core, with equal gaps at the ends, and centred in height.
set total_width 0
foreach {role master pattern} $middle_row {
    set inst [find_macro $role $master $pattern]
    set total_width [expr {$total_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}
set count [expr {[llength $middle_row] / 3}]
set gap [expr {($core_right - $core_left - $total_width) / ($count + 1)}]
if {$gap < $macro_spacing} {
    error "the middle row leaves [format %.1f $gap] um between macros"
}
set middle_bottom [macro_bottom [expr {($core_bottom + $core_top - $height) / 2.0 + $row_height}] $height]
set x [expr {$core_left + $gap}]
foreach {role master pattern} $middle_row {
    set inst [find_macro $role $master $pattern]
    place_macro -macro_name [$inst getName] -location [list [site_left $x] $middle_bottom] -orientation $macro_orientation -exact
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $gap}]
}
puts "macros: middle row at y [format %.2f $middle_bottom], [format %.1f $gap] um apart"

# Fix them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        puts "macros: [$inst getName] at [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]] [$inst getOrient]"
    }
}
check_macros $macro_spacing
