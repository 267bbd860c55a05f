#!/usr/bin/env tclsh
# Long-life grade derates

set output [lindex $argv 0]
if {$output eq ""} { set output constraints/grade.sdc }
if {![info exists env(PDK_ROOT)]} { error "PDK_ROOT is not set" }
set cell_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_lib_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib

# Grade targets
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set slow_corner ss_100C_1v60
set ocv_late 1.05
set ocv_early 0.95
set aging_late 1.06
set typical_only_late 1.10
set typical_only_early 0.90
set max_data_transition 0.75
set max_clock_transition 0.40
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set sibling sram_1rw1r_32_256_8_sky130

proc read_text {path} {
    if {![file readable $path]} { error "cannot read $path" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Return the smallest limit among default_max_transition and the pins' max_transition.
proc liberty_transition_limit {path} {
    set text [read_text $path]
    set limits [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)} $text]
    if {![llength $limits]} { error "$path has no max_transition" }
    set least 1e9
    foreach {match value} $limits { set least [expr {min($least, $value)}] }
    return $least
}

# Return every value of the clock-to-read-data tables of one Liberty file, in file order.
proc read_delays {path} {
    set text [read_text $path]
    set values {}
    foreach bus {dout0 dout1} {
        set start [string first "bus($bus)" $text]
        if {$start < 0} { error "$path has no bus $bus" }
        set end [string first "bus(" $text [expr {$start + 4}]]
        if {$end < 0} { set end [string length $text] }
        set body [string range $text $start $end]
        foreach table {cell_rise cell_fall} {
            if {![regexp "$table\\(\[^)\]*\\)\\s*\{\\s*values\\((\[^;\]*)\\);" $body -> numbers]} {
                error "$path: no $table table under $bus"
            }
            lappend values {*}[regexp -all -inline {[0-9]+\.[0-9]+} $numbers]
        }
    }
    return $values
}

# Return the largest ratio of delays between two views of one macro.
proc delay_ratio {slower faster} {
    set slow_delays [read_delays $slower]
    set fast_delays [read_delays $faster]
    if {[llength $slow_delays] != [llength $fast_delays] || ![llength $slow_delays]} {
        error "$slower and $faster have unlike delay tables"
    }
    set ratio 0
    foreach slow $slow_delays fast $fast_delays { set ratio [expr {max($ratio, $slow / $fast)}] }
    return $ratio
}

# Read the supply voltage out of a corner name such as ss_100C_1v60.
proc corner_voltage {corner} {
    if {![regexp {_(\d)v(\d+)$} $corner -> volts decimals]} { error "no voltage in corner name $corner" }
    return [expr "$volts.$decimals"]
}

# Measure the SRAM voltage factor on the sibling macro's views
set nominal_view $sram_lib_dir/${sibling}_TT_1p8V_25C.lib
set low_view $sram_lib_dir/${sibling}_TT_1p7V_25C.lib
set hot_view $sram_lib_dir/${sibling}_TT_1p8V_100C.lib
set step_ratio [delay_ratio $low_view $nominal_view]
set slow_volts [corner_voltage $slow_corner]
set voltage_factor [expr {pow($step_ratio, (1.8 - $slow_volts) / (1.8 - 1.7))}]
set hot_ratio [delay_ratio $hot_view $nominal_view]
puts "grade: sibling read delay at 1.7 V is $step_ratio times 1.8 V"
puts "grade: voltage factor to $slow_volts V is [format %.4f $voltage_factor]"
puts "grade: sibling 100 C view reads [format %.1f $hot_ratio] times its 25 C view (not used)"

# Check that the project's SRAMs have their typical view
foreach sram $srams {
    set view [glob -nocomplain $sram_lib_dir/${sram}_TT_1p8V_25C.lib]
    if {$view eq ""} { error "no typical Liberty for $sram under $sram_lib_dir" }
}

# Build the values of each corner
# Every value only tightens the kit: late factors at or above 1, early factors at or below 1, and transition
# limits at or below the Liberty's own.
set rows {}
foreach corner $corners {
    set liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    set kit_limit [liberty_transition_limit $liberty]
    set data_limit [expr {min($max_data_transition, $kit_limit)}]
    set clock_limit [expr {min($max_clock_transition, $kit_limit)}]
    if {$corner eq $slow_corner} {
        set cell_late [expr {$ocv_late * $aging_late}]
        set sram_late [expr {$typical_only_late * $voltage_factor * $aging_late}]
    } else {
        set cell_late $ocv_late
        set sram_late $typical_only_late
    }
    foreach value [list $cell_late $sram_late] {
        if {$value < 1.0} { error "late derate $value would loosen the kit at $corner" }
    }
    foreach value [list $ocv_early $typical_only_early] {
        if {$value > 1.0} { error "early derate $value would loosen the kit at $corner" }
    }
    puts "grade: $corner cells [format %.4f $cell_late] late, SRAMs [format %.4f $sram_late] late, transition $data_limit ns data, $clock_limit ns clock (kit $kit_limit ns)"
    lappend rows $corner $cell_late $sram_late $data_limit $clock_limit $kit_limit
}

# Write the SDC fragment
set text ""
append text "# Long-life grade by corner\n"
append text "# Generated by scripts/grade.tcl from the PDK's Liberty files; do not edit, run 'make grade'.\n"
append text "# The including file sets 'corner'. SRAM figures rest on a typical-only view and are estimates.\n"
append text "# SRAM voltage factor [format %.4f $voltage_factor] = ([format %.4f $step_ratio] for 1.8 V to 1.7 V on ${sibling})^2.\n"
append text "# That sibling's 100 C view reads [format %.1f $hot_ratio] times its 25 C view and is not used.\n"
append text "\n"
append text "switch -- \$corner {\n"
foreach {corner cell_late sram_late data_limit clock_limit kit_limit} $rows {
    append text "    $corner {\n"
    append text "        set_timing_derate -late -cell_delay [format %.4f $cell_late]\n"
    append text "        set_timing_derate -early -cell_delay [format %.4f $ocv_early]\n"
    append text "        set_timing_derate -late -net_delay [format %.4f $ocv_late]\n"
    append text "        set_timing_derate -early -net_delay [format %.4f $ocv_early]\n"
    foreach sram $srams {
        append text "        set_timing_derate -late -cell_delay [format %.4f $sram_late] \[get_lib_cells */$sram\]\n"
        append text "        set_timing_derate -early -cell_delay [format %.4f $typical_only_early] \[get_lib_cells */$sram\]\n"
    }
    append text "        set_max_transition [format %.3f $data_limit] \[current_design\]\n"
    append text "        set_max_transition -clock_path [format %.3f $clock_limit] \[all_clocks\]\n"
    append text "    }\n"
}
append text "    default {\n"
append text "        error \"grade: no derates for corner \$corner\"\n"
append text "    }\n"
append text "}\n"

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "grade: wrote $output"
