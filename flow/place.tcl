# Placement stage

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/kit.tcl
source flow/clock_gates.tcl
source flow/clock_tree.tcl
source flow/spares.tcl

read_db $build_dir/floorplan.odb
read_constraints $constraints $build_dir/place_constraints.log
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers

source flow/ring_region.tcl
source flow/macro_flops.tcl

# Place the cells
global_placement -timing_driven -density $place_density

# Place again with the registers of each widely spread clock gate held in one region round their median
# The refine unit's and the feeder's gated registers spread over up to 1.2 mm, and the wire of the gate's driver
# then stretched its branch to 1.47 ns at the slow corner, which deepened the whole tree (layout L19a).
set gate_regions [gate_regions $gate_region_span $gate_region_density $gate_region_halo]
if {[llength $gate_regions]} {
    global_placement -timing_driven -density $place_density
}

# Put each clock gate among its registers before legalization
place_clock_gates

# Release the port flip-flops and the ring region to legalization
foreach flop [dict keys $held] {
    $flop setPlacementStatus PLACED
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
foreach entry $gate_regions {
    lassign $entry gate_region gate_group
    odb::dbGroup_destroy $gate_group
    odb::dbRegion_destroy $gate_region
}

source flow/scan_stitch.tcl
check_constrained

# Repair slew, load and the scan enable tree
estimate_parasitics -placement
repair_design

# Insert the spare groups ahead of legalization
# They come after repair, whose buffers on long nets from ports and reset synchronizers stood up to 327 um from
# the nearest group when the groups came first, and the reach takes the port pins too, where the tree stage puts
# port buffers. The chains leave spare flip-flops out by name.
insert_spare_groups
check_constrained
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
fix_spares
check_placement
check_macros $macro_spacing
check_supplies $power_net $ground_net
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

# Report the result
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
