# Synthesis with gatesyn

# Read the output folder, top module and RTL files
# The run-time SRAM views lie in $env(MACRO_VIEWS), and $env(RTL_INCLUDE) may name include folders.
set argv [lassign $argv output_dir top]
set rtl_files $argv
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $env(FLOW_HOME)/platforms/sky130hd
set macro_views $env(MACRO_VIEWS)
set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
file mkdir $output_dir $output_dir/reports

set_thread_count 8

# Read the slow corner first, which sets the units, then the macros
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $macros {
    read_liberty $macro_views/$macro.lib
}

# Read the wires of the process
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros {
    read_lef $macro_views/$macro.lef
}

# Keep cells that the layout cannot use out of the netlist
# Scan flip-flops are swapped in after the floorplan, so synthesis maps to the plain ones that have a scan
# twin of like speed; enable flip-flops would become the slow sedfxtp. and2_0 breaks the kit's npc.2 rule
# against the cell in the row above it (8 markers in two layouts), which no padding in the row prevents.
set_dont_use {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__and2_0
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set include_options {}
if {[info exists env(RTL_INCLUDE)]} {
    foreach folder $env(RTL_INCLUDE) {
        lappend include_options -include $folder
    }
}
read_rtl -top $top {*}$include_options {*}$rtl_files

# Time the functional mode as the layout does, with the test pins free
# $env(SYNTH_CONSTRAINTS) may name the functional constraints of another design, such as the layout's base.
set constraints constraints/func.sdc
if {[info exists env(SYNTH_CONSTRAINTS)]} {
    set constraints $env(SYNTH_CONSTRAINTS)
}
set test_pins_free 1
read_sdc -read_dir /opt/signoff $constraints

synthesize -stages $output_dir/stages

write_netlist $output_dir/$top.v
write_register_record $output_dir/reports/registers.tsv
report_results > $output_dir/reports/results.txt
report_estimate > $output_dir/reports/estimate.txt
report_cell_usage > $output_dir/reports/cells.txt
report_checks -path_count 20 > $output_dir/reports/paths.txt
