# Slack of the floor hold change's paths

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/clock_tree.tcl

# Pick the layout, its parasitics and the corner
foreach name {PATH_DEF PATH_SPEF PATH_CORNER} {
    if {![info exists ::env($name)]} {
        error "change_paths: set $name"
    }
}
set routed_def $::env(PATH_DEF)
set spef $::env(PATH_SPEF)
set corner $::env(PATH_CORNER)
set library ""
foreach {scene name corner_library} $scene_corners {
    if {$name eq $corner} {
        set library $corner_library
    }
}
if {$library eq ""} {
    error "change_paths: no corner $corner in the grade"
}
puts "change_paths: layout $routed_def, parasitics $spef, corner $corner"

# Read the layout and time it at this corner alone, with the grade's derates
set_thread_count 4
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_view_dir/$master.lef
}
read_liberty $cell_lib_dir/$library.lib
foreach master $macro_masters {
    read_liberty $macro_view_dir/$master.lib
}
read_def $routed_def
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# Report the worst setup and hold slack into the registers that the change feeds
set groups {floor_load u_refine.floor_load seam_next u_refine.seam_next}
foreach {group prefix} $groups {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$prefix\[" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend pins [get_pins "[$inst getName]/D"]
        }
    }
    if {![llength $pins]} {
        error "change_paths: no register named $prefix"
    }
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
        if {![llength $paths]} {
            error "change_paths: no $kind path to $group"
        }
        set path [lindex $paths 0]
        puts [format "change_paths: %s %s slack %s ns at %s over %d pins" $group $kind [sta::format_time [$path slack] 3] \
            [get_full_name [$path pin]] [llength [[$path path] pins]]]
    }
}
