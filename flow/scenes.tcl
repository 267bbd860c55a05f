# Timing scenes

set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    read_lef $macro_view_dir/$master.lef
}

foreach {scene corner library} $scene_corners {
    read_liberty $cell_lib_dir/$library.lib
}
foreach master $macro_masters {
    read_liberty $macro_view_dir/$master.lib
}
set_dont_use $unused_cells

# Read the constraints once for each scene, with that corner's grade
# The constraints pick the grade by SIGNOFF_CORNER, as in sign-off. Any warning stops the stage.
proc read_scenes {sdc log_file} {
    global scene_corners cell_lib_dir macro_view_dir macro_masters
    set ::test_pins_free 1
    set saved [array get ::env SIGNOFF_CORNER]
    set macro_libraries [lmap master $macro_masters { file join $macro_view_dir $master.lib }]
    log_begin $log_file
    foreach {scene corner library} $scene_corners {
        set ::env(SIGNOFF_CORNER) $corner
        set failed [catch {read_sdc -mode $scene $sdc} message]
        if {$failed} break
        if {![info exists ::scenes_defined]} {
            define_scene $scene -mode $scene -liberty [list $cell_lib_dir/$library.lib {*}$macro_libraries]
        }
    }
    log_end
    set ::scenes_defined 1
    unset -nocomplain ::env(SIGNOFF_CORNER)
    array set ::env $saved
    if {$failed} {
        error "reading $sdc for $scene failed: $message"
    }
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    # A mode read back from a database has no scene until define_scene runs after its constraints
    set warnings [lsearch -all -inline -not [regexp -all -inline -line {^.*WARNING.*$} $text] {*STA-3373*}]
    if {[llength $warnings]} {
        error "reading $sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    puts "checks: read $sdc for scenes [join [lmap {scene corner library} $scene_corners { set scene }] {, }]"
}
