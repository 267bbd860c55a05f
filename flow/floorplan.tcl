# Floorplan stage

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/kit.tcl

read_verilog $netlist
link_design $top
read_constraints $constraints $build_dir/floorplan_constraints.log
source $platform_dir/setRC.tcl
check_constrained

# Size the core
# The core holds the macros and the cells, each flip-flop counted as its scan twin, at the target utilization.
set block [ord::get_db_block]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_site NULL
foreach library [[ord::get_db] getLibs] {
    if {[$library findSite $site] ne "NULL"} {
        set row_site [$library findSite $site]
    }
}
if {$row_site eq "NULL"} {
    error "no site $site in the LEF"
}
set site_width [ord::dbu_to_microns [$row_site getWidth]]
set row_height [ord::dbu_to_microns [$row_site getHeight]]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set nominal_rows [expr {int(ceil(sqrt($core_area * $aspect_ratio) / $row_height))}]

# Return 1 if a top edge lies in the window above the routing pitch
proc top_edge_fits {top} {
    global top_edge_pitch top_edge_low top_edge_high
    set offset [expr {fmod($top + 1e-6, $top_edge_pitch)}]
    return [expr {$offset >= $top_edge_low && $offset <= $top_edge_high + 2e-6}]
}

# Pick the core height nearest the nominal one at which the north row meets the pitch
# The row sits below a channel of north_channel to two rows more, and the width follows to keep the area.
set north_height [ord::dbu_to_microns [[[ord::get_db] findMaster [lindex $north_row 1]] getHeight]]
set core_rows ""
for {set step 0} {$step <= 2 * $height_search_rows && $core_rows eq ""} {incr step} {
    set rows [expr {$nominal_rows + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    set highest [expr {floor(($rows * $row_height - $north_channel - $north_height) / $row_height + 1e-6)}]
    foreach lower {0 1 2} {
        if {[top_edge_fits [expr {$core_margin_y + ($highest - $lower) * $row_height + $north_height}]]} {
            set core_rows $rows
            break
        }
    }
}
if {$core_rows eq ""} {
    error "no core height within $height_search_rows rows lets the north row meet the routing pitch"
}
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
puts "floorplan: the target utilization gives a core of [format %.2f $core_width] x [format %.2f $core_height] um"

# Keep the outline frozen with the RTL
# The sizing above moves the core by a site for a few hundred cells, so the frozen outline takes its place.
lassign $frozen_core core_width core_height
if {abs(fmod($core_width + 1e-6, $site_width)) > 2e-6 || abs(fmod($core_height + 1e-6, $row_height)) > 2e-6} {
    error "the frozen core $frozen_core is off the site grid"
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts "floorplan: cells [format %.0f $cell_area] um2 with scan, macros [format %.0f $macro_area] um2"
puts "floorplan: core [format %.2f $core_width] x [format %.2f $core_height] um, [expr {$core_rows - $nominal_rows}] rows from the nominal height"
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

source flow/scan_swap.tcl
source flow/macros.tcl
source flow/pins.tcl

# Place taps
# Rows are cut around the macros with a small halo, and pieces too narrow for a tap are dropped.
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl
check_supplies $power_net $ground_net
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -floorplanning
}

# Report utilization
report_design_area
set used 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts "floorplan: utilization [format %.1f [expr {100.0 * $used / ($core_width * $core_height)}]]%, taps included"

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
