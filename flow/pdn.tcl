# Power grid

# Join the supply pins
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Lay the core grid
# met5 straps run east to west over the whole die, across the macros, and carry the supply pins at both ends.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM rings to the met5 straps that cross them
set macro_cells [join $macro_masters |]
define_pdn_grid -name sram -macro -cells "^($macro_cells)$" -voltage_domains CORE -grid_over_boundary -halo $macro_halo
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Add supply pins at both ends of every met5 strap
set block [ord::get_db_block]
set met5 [[ord::get_db_tech] findLayer met5]
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu $supply_pin_length]
set sources {}
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set straps 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            foreach {left right} [list [$die xMin] [expr {[$die xMin] + $pin_length}] [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 $left [$wire yMin] $right [$wire yMax]
                $pin setPlacementStatus FIRM
                lappend sources [list $net_name [ord::dbu_to_microns [expr {($left + $right) / 2}]] [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]]
            }
            incr straps
        }
    }
    if {$straps == 0} {
        error "no met5 strap of $net_name reaches both edges"
    }
    puts "pdn: $net_name has $straps met5 straps with pins at both ends"
}

# Write the feed points for the drop analysis
set channel [open $build_dir/power_sources.toml w]
puts $channel "# Feed points at the ends of the met5 straps, written by the floorplan stage"
puts $channel "\[power\]"
foreach net_name [list $power_net $ground_net] {
    set points [lmap source $sources { if {[lindex $source 0] ne $net_name} continue; format {["met5", %.3f, %.3f]} [lindex $source 1] [lindex $source 2] }]
    puts $channel "sources.$net_name = \[[join $points {, }]\]"
}
close $channel
