# Finish stage of the base layout

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/checks.tcl
source flow/scenes.tcl
source flow/clock_tree.tcl

read_db $build_dir/trunk_eco.odb
set ::clock_tree_built 1
read_scenes $constraints $build_dir/finish_constraints.log
source $platform_dir/setRC.tcl

# Check the layout
check_placement
check_macros $macro_spacing
check_supplies $power_net $ground_net
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
set antennas [check_antennas]
if {$antennas} {
    error "$antennas antenna violations"
}
check_sram_leaves

# Time the extracted routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes "extracted"
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_buffer_levels
report_design_area

write_db $build_dir/finish.odb
write_def $build_dir/finish.def
write_verilog $build_dir/finish.v
