#!/usr/bin/env tclsh
# Run-time SRAM views

lassign $argv output_dir
if {$output_dir eq ""} { error "usage: macro_views.tcl OUTPUT_DIR" }
set macro_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set gate_area 0.06
file mkdir $output_dir

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

foreach macro $macros {
    # Drop the pin slew limit from the Liberty
    # No standard cell meets the 0.04 ns limit on the address and mask pins, and it stops buffering at the slow
    # corner. The constraints' 0.75 ns holds those pins instead.
    set liberty [read_text $macro_dir/lib/${macro}_TT_1p8V_25C.lib]
    set count [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $liberty {} liberty]
    if {$count == 0} { error "$macro: no 0.04 ns max_transition found" }
    write_text $output_dir/$macro.lib $liberty
    puts "macro_views: $macro.lib without $count pin slew limits"

    # Add a gate area to each input pin of the LEF
    # The kit's LEF has none, so antenna repair would not see the nets that end at the macro.
    set added 0
    set lef {}
    foreach line [split [read_text $macro_dir/lef/$macro.lef] \n] {
        lappend lef $line
        if {[regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
            lappend lef "${indent}ANTENNAGATEAREA $gate_area ;"
            incr added
        }
    }
    if {$added == 0} { error "$macro: no input pins found in its LEF" }
    write_text $output_dir/$macro.lef [join $lef \n]
    puts "macro_views: $macro.lef with a gate area on $added input pins"
}
