# Clock skew and insertion report

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/clock_tree.tcl
set routed_def $build_dir/final.def
if {[info exists ::env(CLOCK_DEF)]} {
    set routed_def $::env(CLOCK_DEF)
}
if {![info exists ::env(CLOCK_CORNER)]} {
    error "clock_report: set CLOCK_CORNER to one of the grade's corners"
}
set corner $::env(CLOCK_CORNER)
set library ""
foreach {scene name corner_library} $scene_corners {
    if {$name eq $corner} {
        set library $corner_library
    }
}
if {$library eq "" || ![file readable $routed_def]} {
    error "clock_report: no corner $corner or no file $routed_def"
}

# Limits of the specification
set skew_limit 0.6
set insertion_limit 3.5
set slew_limit 0.40
set typical_slew_limit 0.15

# Read the layout and time it at this corner alone, with the grade's derates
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

# Extract with the kit's rules for this corner and the kit's via resistances, and time from the written SPEF
# Timed straight after extract_parasitics, the same session read clock arrivals about half of those from the
# same parasitics read back as SPEF (0.124 against 0.279 ns of slew at an SRAM capture flip-flop), so the
# parasitics go through a file, as in sign-off.
proc extract_routed {routed_def corner} {
    set extraction_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $extraction_corners $corner].calibre
    set kit_tech_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    set channel [open $kit_tech_lef]
    set via_count 0
    set layer ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^LAYER (\S+)} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s+TYPE CUT ;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            incr via_count
        }
    }
    close $channel
    if {$via_count != 5} {
        error "clock_report: found $via_count cut resistances in $kit_tech_lef, expected 5"
    }
    extract_parasitics -ext_model_file $rules
    set spef [file rootname $routed_def].clock_report_$corner.spef
    write_spef $spef
    read_spef $spef
    puts "clock_report: $routed_def at $corner, extracted with [file tail $rules] and the kit's via resistances"
}

# Time the tree stage on estimated wires, or a routed layout from its extracted parasitics
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "placement"} {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
    estimate_parasitics -placement
    puts "clock_report: $routed_def at $corner, with wires estimated from the placement"
} else {
    extract_routed $routed_def $corner
}

set failures 0
proc check {ok text} {
    if {$ok} {
        puts "clock_report: pass $text"
    } else {
        puts "clock_report: FAIL $text"
        incr ::failures
    }
}

# Measure each clock at the clock pins of its registers and SRAMs
# Skew is the spread of the late arrivals, or of the early ones if wider; insertion is the latest arrival.
foreach clock {clk ring_clk} {
    set late {}
    set early {}
    set slews {}
    set untimed 0
    set pins [all_registers -clock $clock -clock_pins]
    foreach macro [get_cells -filter "ref_name =~ sky130_sram*"] {
        foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
            if {[string match clk* [get_property $pin lib_pin_name]] && [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] >= 0} {
                lappend pins $pin
            }
        }
    }
    foreach pin [lsort -unique $pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match *dlclkp* [get_property $cell ref_name]]} continue
        # Skip the tied clock pins of unused SRAM ports
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] == 1 && [string match *conb* [get_property [get_cells -of_objects $drivers] ref_name]]} continue
        if {abs([get_property $pin arrival_max_rise]) > 1e6 || abs([get_property $pin arrival_min_rise]) > 1e6} {
            puts "clock_report: no clock arrival at [get_full_name $pin]"
            incr untimed
            continue
        }
        lappend late [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        lappend early [get_property $pin arrival_min_rise]
        lappend slews [list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] [get_full_name $pin]]
    }
    check [expr {$untimed == 0}] "$clock reaches every clock pin it clocks ($untimed without an arrival)"
    if {![llength $late]} {
        check 0 "$clock reaches no register"
        continue
    }
    set late [lsort -real -index 0 $late]
    lassign [lindex $late 0] first_arrival first_pin
    lassign [lindex $late end] last_arrival last_pin
    set late_skew [expr {$last_arrival - $first_arrival}]
    set early_skew [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
    set skew [expr {max($late_skew, $early_skew)}]
    set insertion $last_arrival
    lassign [lindex [lsort -real -index 0 -decreasing $slews] 0] slew slew_pin
    set limit [expr {$corner eq "tt_025C_1v80" ? $typical_slew_limit : $slew_limit}]
    set over [llength [lmap entry $slews { if {[lindex $entry 0] > $limit} { set entry } else continue }]]
    puts [format "clock_report: %-8s %5d pins, latency %.3f to %.3f ns, skew late %.3f early %.3f ns" $clock [llength $late] \
        [tcl::mathfunc::min {*}$early] $insertion $late_skew $early_skew]
    puts [format "clock_report: %-8s earliest late arrival %.3f ns at %s, latest %.3f ns at %s" $clock \
        $first_arrival $first_pin $last_arrival $last_pin]
    check [expr {$skew <= $skew_limit}] [format "%s skew %.3f ns, at most %.2f" $clock $skew $skew_limit]
    check [expr {$insertion <= $insertion_limit}] [format "%s insertion %.3f ns, at most %.2f" $clock $insertion $insertion_limit]
    check [expr {$over == 0}] [format "%s clock pin slew %.3f ns at %s, at most %.2f; %d pins over" $clock $slew $slew_pin $limit $over]
}

# Hold every pin of the clock networks to the constraints' clock-path limit at this corner
# The networks run from the clock ports through buffers, inverters and clock gates to the clock pins, and every
# pin on them counts: drivers, buffer and gate inputs and the clock pins themselves.
lassign [clock_network] network_cells network_nets
set path_slews {}
foreach net $network_nets {
    set name [$net getName]
    set sta_net [get_nets -quiet [string map {\\ {}} $name]]
    if {$sta_net eq ""} {
        set sta_net [get_nets -quiet $name]
    }
    if {$sta_net eq ""} {
        error "clock_report: timing has no net $name"
    }
    set net_pins [get_pins -quiet -of_objects $sta_net]
    if {[llength $net_pins] != [llength [$net getITerms]]} {
        error "clock_report: timing finds [llength $net_pins] pins on $name, the layout [llength [$net getITerms]]"
    }
    foreach pin $net_pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > 1e6} {
            error "clock_report: no slew at [get_full_name $pin]"
        }
        lappend path_slews [list $slew [get_full_name $pin] $name]
    }
}
set path_slews [lsort -real -index 0 -decreasing $path_slews]
set path_over [lmap entry $path_slews { if {[lindex $entry 0] > $slew_limit} { set entry } else continue }]
lassign [lindex $path_slews 0] path_slew path_pin
check [expr {[llength $path_over] == 0}] [format "clock path slew %.3f ns at %s, at most %.2f; %d of %d pins on %d clock nets over" \
    $path_slew $path_pin $slew_limit [llength $path_over] [llength $path_slews] [llength $network_nets]]
foreach entry [lrange $path_over 0 19] {
    puts [format "clock_report: over %.3f ns at %s on %s" {*}$entry]
}
# The layout flow's clock room stage reads every pin over the limit, with its net, from CLOCK_PATH_OVER
if {[info exists ::env(CLOCK_PATH_OVER)]} {
    set channel [open $::env(CLOCK_PATH_OVER) w]
    puts $channel "# Clock path pins over [format %.2f $slew_limit] ns at $corner in $routed_def, written by scripts/clock_report.tcl"
    foreach entry $path_over {
        puts $channel [format "%.4f %s %s" {*}$entry]
    }
    puts $channel "end [llength $path_over]"
    close $channel
}

# Report the buffer levels of each tree
foreach port {clk ring_clk} {
    lassign [clock_depth [[[ord::get_db_block] findBTerm $port] getNet]] buffers gates
    puts "clock_report: $port reaches its sinks through at most $buffers buffers or inverters and $gates clock gates"
}

if {$failures} {
    puts "clock_report: $failures failures at $corner"
    exit 1
}
puts "clock_report: all clock checks passed at $corner"
