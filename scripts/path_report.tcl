# Recovery path report

source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/clock_tree.tcl

# Pick the layout, its parasitics and the corner
foreach name {PATH_DEF PATH_SPEF} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "path_report: set $name to a readable file"
    }
}
set routed_def $::env(PATH_DEF)
set spef $::env(PATH_SPEF)
set corner ss_100C_1v60
if {[info exists ::env(PATH_CORNER)]} {
    set corner $::env(PATH_CORNER)
}
set path_count 3
if {[info exists ::env(PATH_COUNT)]} {
    set path_count $::env(PATH_COUNT)
}
set threads 4
if {[info exists ::env(PATH_THREADS)]} {
    set threads $::env(PATH_THREADS)
}
if {[info exists ::env(PATH_KIT)]} {
    set macro_view_dir $::env(PATH_KIT)
}
set library ""
foreach {scene name corner_library} $scene_corners {
    if {$name eq $corner} {
        set library $corner_library
    }
}
if {$library eq ""} {
    error "path_report: no corner $corner in the grade"
}
proc short_sum {file} {
    return [string range [lindex [exec sha256sum $file] 0] 0 7]
}
puts "path_report: layout $routed_def (sha256 [short_sum $routed_def]), parasitics $spef (sha256 [short_sum $spef]), corner $corner"

# Read the layout and time it at this corner alone, with the grade's derates, as sign-off does
set_thread_count $threads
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
sta::set_recovery_removal_checks_enabled 1
read_spef $spef
set_cmd_units -time ns -capacitance fF -resistance kohm

# Collect the drivers that the parasitics leave out
# Drivers of dangling nets and tie cells are among them. A driver on a reported path stops the report.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    error "path_report: cannot read report_parasitic_annotation"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        dict set unannotated [string map {\\ {}} $name] 1
    }
}
puts "path_report: $unannotated_count drivers without parasitics in the SPEF"

# Find the worst recovery checks
# Each reset pin of a register ends a recovery check, so the search runs to those pins alone, whatever the
# timer calls their path group.
set reset_pins [all_registers -async_pins]
if {[info exists ::env(PATH_TO)]} {
    set reset_pins [get_pins $::env(PATH_TO)]
}

# Keep each check's endpoint, slack and pins, since a later report frees the timer's paths
set checks {}
foreach end [find_timing_paths -path_delay max -to $reset_pins -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack] {
    if {[$end check_role] ne "recovery"} continue
    set pins {}
    foreach pin [[$end path] pins] {
        dict set pins [get_full_name $pin] $pin
    }
    set capture_path [$end target_clk_path]
    if {$capture_path ne "NULL"} {
        foreach pin [$capture_path pins] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    lappend checks [list [expr {[$end slack] * 1e9}] [$end pin] $pins]
}
set checks [lrange [lsort -real -index 0 $checks] 0 [expr {$path_count - 1}]]
if {![llength $checks]} {
    error "path_report: no recovery check among [llength $reset_pins] reset pins"
}
puts "path_report: [llength $reset_pins] reset pins, worst [llength $checks] recovery checks follow"

# Return the database pin of an instance pin of the timer
proc db_pin {pin} {
    return [[sta::sta_to_db_inst [$pin instance]] findITerm [$pin port_name]]
}

# Return the centre of a pin in microns
proc pin_point {pin} {
    if {[$pin is_top_level_port]} {
        return [pin_centre [get_full_name $pin]]
    }
    lassign [iterm_centre [db_pin $pin]] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Return the routed length in microns of the net on a pin
# The wire is walked point by point, each branch from its own first point or from the junction it leaves.
proc routed_length {pin} {
    if {[$pin is_top_level_port]} {
        set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
    } else {
        set net [[db_pin $pin] getNet]
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    # Reuse one decoder, because deleting a decoder from Tcl corrupted the heap of this OpenROAD build
    if {![info exists ::wire_decoder]} {
        set ::wire_decoder [odb::dbWireDecoder]
    }
    set decoder $::wire_decoder
    $decoder begin $wire
    set length 0
    set last ""
    set points {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
            dict set points [$decoder getJunctionId] $point
        } elseif {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
            dict set points [$decoder getJunctionId] $last
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
            set junction [$decoder getJunctionValue]
            set last [expr {[dict exists $points $junction] ? [dict get $points $junction] : ""}]
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last ""
        }
    }
    return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Split one line of a full path report into its fields
# A pin line holds slew, delay, time, edge, pin and cell, with fanout and capacitance before them on a driver.
# Any other line holds an increment and a time, or a time alone, before its text.
proc parse_line {line} {
    set words [regexp -inline -all {\S+} $line]
    set edge [lsearch -regexp $words {^[\^v]$}]
    if {$edge >= 0 && [llength $words] == $edge + 3} {
        set numbers [lrange $words 0 [expr {$edge - 1}]]
        set pin [lindex $words $edge+1]
        set cell [string trim [lindex $words $edge+2] ()]
        if {[llength $numbers] == 3} {
            lassign $numbers slew delay time
            return [list point [dict create pin $pin cell $cell slew $slew delay $delay time $time fanout "" cap ""]]
        } elseif {[llength $numbers] == 5} {
            lassign $numbers fanout cap slew delay time
            return [list point [dict create pin $pin cell $cell slew $slew delay $delay time $time fanout $fanout cap $cap]]
        }
        error "path_report: unparsed line: $line"
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S.*\S)\s*$} $line -> increment time text]} {
        return [list term [dict create text $text delay $increment time $time]]
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(\S.*\S)\s*$} $line -> time text]} {
        return [list total [dict create text $text time $time]]
    }
    error "path_report: unparsed line: $line"
}

# Read a full path report into its startpoint, endpoint, arrival lines and required lines
proc parse_report {text} {
    set report [dict create arrival {} required {} slack ""]
    set section header
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            dict set report startpoint $name
            continue
        }
        if {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set report endpoint $name
            continue
        }
        if {[string trim $line] eq "" || [regexp {^-+$} $line]} continue
        if {$section eq "header"} {
            if {[regexp {^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description} $line]} {
                set section arrival
            }
            continue
        }
        if {$section eq "summary"} {
            if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
                dict set report slack $slack
                break
            }
            continue
        }
        lassign [parse_line $line] kind fields
        if {$kind eq "total"} {
            set text [dict get $fields text]
            if {$section eq "arrival" && $text eq "data arrival time"} {
                dict set report arrival_time [dict get $fields time]
                set section required
            } elseif {$section eq "required" && $text eq "data required time"} {
                dict set report required_time [dict get $fields time]
                set section summary
            } else {
                error "path_report: unexpected total in the $section lines: $line"
            }
            continue
        }
        dict lappend report $section [list $kind $fields]
    }
    foreach key {startpoint endpoint arrival_time required_time} {
        if {![dict exists $report $key]} {
            error "path_report: the path report has no $key"
        }
    }
    if {[dict get $report slack] eq ""} {
        error "path_report: the path report has no slack"
    }
    return $report
}

# Return the index of the first point on a cell or port, or -1
proc point_index {lines name} {
    set index 0
    foreach entry $lines {
        lassign $entry kind fields
        if {$kind eq "point"} {
            set pin [dict get $fields pin]
            if {$pin eq $name || [string first "$name/" $pin] == 0} {
                return $index
            }
        }
        incr index
    }
    return -1
}

# Turn the point lines from one index to another into stages: cell, the wire into it, its delay and load
# A last input pin without its cell's output, such as a register's clock or reset pin, ends the list as a sink.
proc stages {lines first last} {
    set stages {}
    set wire 0.0
    set input ""
    foreach entry [lrange $lines $first $last] {
        lassign $entry kind fields
        if {$kind ne "point"} continue
        if {[dict get $fields fanout] eq ""} {
            set wire [dict get $fields delay]
            set input [dict get $fields pin]
            set input_fields $fields
            continue
        }
        set pin [dict get $fields pin]
        set cell [file dirname $pin]
        if {$cell eq "."} {
            set cell $pin
        }
        lappend stages [dict create name $cell pin $pin input $input cell [dict get $fields cell] wire $wire \
            delay [dict get $fields delay] slew [dict get $fields slew] fanout [dict get $fields fanout] \
            cap [dict get $fields cap] time [dict get $fields time] sink 0]
        set wire 0.0
        set input ""
    }
    if {$input ne ""} {
        lappend stages [dict create name [file dirname $input] pin $input input $input cell [dict get $input_fields cell] \
            wire $wire delay 0.0 slew [dict get $input_fields slew] fanout "" cap "" time [dict get $input_fields time] sink 1]
    }
    return $stages
}

# Print each stage with its place and the wire that reaches it, and return the length of those wires
# A wire's length is the distance between its driver and this load, and the whole net's routed length.
proc print_stages {label stages pins {common {}}} {
    global unannotated
    set previous ""
    set travelled 0.0
    foreach stage $stages {
        set name [dict get $stage name]
        set master [string map {sky130_fd_sc_hd__ {}} [dict get $stage cell]]
        set pin [dict get $pins [dict get $stage pin]]
        set wire_text "-"
        if {$previous ne "" && [dict get $stage input] ne ""} {
            lassign [pin_point $previous] from_x from_y
            lassign [pin_point [dict get $pins [dict get $stage input]]] to_x to_y
            set hop [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
            set travelled [expr {$travelled + $hop}]
            set wire_text [format "%.4f over %.0f um (net %.0f um)" [dict get $stage wire] $hop [routed_length $previous]]
        }
        lassign [pin_point $pin] x y
        set role [expr {[lsearch -exact $common $name] >= 0 ? "common" : ""}]
        if {[dict get $stage sink]} {
            puts [format "path_report:   %-7s %-50s %-10s at %7.1f %7.1f  wire %-36s pin  %s" \
                $label $name $master $x $y $wire_text [file tail [dict get $stage pin]]]
            continue
        }
        if {[dict exists $unannotated [get_full_name $pin]]} {
            error "path_report: [get_full_name $pin] on the $label path has no parasitics"
        }
        puts [format "path_report:   %-7s %-50s %-10s at %7.1f %7.1f  wire %-36s cell %.4f  slew %.4f  fanout %3s  cap %6.1f fF  %s" \
            $label $name $master $x $y $wire_text [dict get $stage delay] [dict get $stage slew] [dict get $stage fanout] \
            [dict get $stage cap] $role]
        set previous $pin
    }
    return $travelled
}

# Return the count of cells, and the sums of cell and wire delay, over stages
proc stage_sums {stages} {
    set count 0
    set cells 0.0
    set wires 0.0
    foreach stage $stages {
        if {![dict get $stage sink]} {
            incr count
        }
        set cells [expr {$cells + [dict get $stage delay]}]
        set wires [expr {$wires + [dict get $stage wire]}]
    }
    return [list $count $cells $wires]
}

# Return the buffers, inverters and path cells under a driver's net, their deepest level, the sink pins by
# name and the sink pins by level
proc fanout_tree {iterm path_cells} {
    set cells 0
    set deepest 0
    set sinks {}
    set levels {}
    set queue [list [list [$iterm getNet] 1]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[is_repeater [$inst getMaster]] || [lsearch -exact $path_cells [string map {\\ {}} [$inst getName]]] >= 0} {
                incr cells
                set deepest [expr {max($deepest, $level)}]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend queue [list [$out getNet] [expr {$level + 1}]]
                    }
                }
            } else {
                dict incr sinks [[$load getMTerm] getName]
                dict incr levels $level
            }
        }
    }
    return [list $cells $deepest $sinks $levels]
}

# Decompose each recovery path
set index 0
foreach check $checks {
    incr index
    lassign $check timer_slack end_pin pins
    sta::redirect_string_begin
    report_checks -path_delay max -to $end_pin -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 4
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        puts $line
    }
    set report [parse_report $text]
    set startpoint [dict get $report startpoint]
    set endpoint [dict get $report endpoint]
    set slack [dict get $report slack]
    if {abs($slack - $timer_slack) > 0.0005 || [file dirname [get_full_name $end_pin]] ne $endpoint} {
        error "path_report: the report ends at $endpoint with slack $slack, the search at [get_full_name $end_pin] with $timer_slack"
    }

    # Split the arrival at the startpoint: launch clock, clock to Q or input delay, reset tree
    set arrival [dict get $report arrival]
    set launch_edge [dict get [lindex $arrival 0 1] time]
    set start_index [point_index $arrival $startpoint]
    if {$start_index < 0} {
        error "path_report: no point on $startpoint in the arrival lines"
    }
    set start_fields [lindex $arrival $start_index 1]
    if {[dict get $start_fields pin] eq $startpoint} {
        set launch_latency 0.0
        set launch_stages {}
        set output_index $start_index
        set start_delay [expr {[dict get $start_fields time] - $launch_edge}]
        set start_label "input delay"
    } else {
        set launch_latency [expr {[dict get $start_fields time] - $launch_edge}]
        set launch_stages [stages $arrival 0 $start_index]
        set output_index [expr {$start_index + 1}]
        set start_delay [dict get [lindex $arrival $output_index 1] delay]
        set start_label "clock-to-Q"
    }
    set output_time [dict get [lindex $arrival $output_index 1] time]
    set tree_delay [expr {[dict get $report arrival_time] - $output_time}]
    set tree_stages [stages $arrival [expr {$output_index + 1}] end]

    # Split the required time: capture clock to the endpoint's clock pin, then each further term
    set required [dict get $report required]
    set capture_edge [dict get [lindex $required 0 1] time]
    set clock_index [point_index $required $endpoint]
    set capture_latency 0.0
    set capture_stages {}
    set terms {}
    set term_sum 0.0
    set term_start 1
    if {$clock_index >= 0} {
        set capture_latency [expr {[dict get [lindex $required $clock_index 1] time] - $capture_edge}]
        set capture_stages [stages $required 0 $clock_index]
        set term_start [expr {$clock_index + 1}]
    }
    foreach entry [lrange $required $term_start end] {
        lassign $entry kind fields
        if {$kind ne "term"} {
            error "path_report: a pin line follows the capture clock pin of $endpoint"
        }
        lappend terms [dict get $fields text] [dict get $fields delay]
        set term_sum [expr {$term_sum + [dict get $fields delay]}]
    }
    if {$clock_index < 0} {
        set capture_latency [expr {[dict get $report required_time] - $capture_edge - $term_sum}]
    }

    # Check that the parts add up to the report's own times
    set arrival_sum [expr {$launch_edge + $launch_latency + $start_delay + $tree_delay}]
    set required_sum [expr {$capture_edge + $capture_latency + $term_sum}]
    if {abs($arrival_sum - [dict get $report arrival_time]) > 0.0005 || abs($required_sum - [dict get $report required_time]) > 0.0005 \
        || abs([dict get $report required_time] - [dict get $report arrival_time] - $slack) > 0.0005} {
        error "path_report: the parts of path $index do not add up (arrival $arrival_sum, required $required_sum)"
    }

    # Print the terms
    lassign [stage_sums $tree_stages] tree_count tree_cells tree_wires
    puts [format "path_report: path %d from %s to %s, recovery slack %+.4f ns" $index $startpoint $endpoint $slack]
    puts [format "path_report: path %d arrival  %.4f = %s %.4f + launch clock latency %.4f + %s %.4f + reset tree %.4f (%d cells %.4f, wires %.4f)" \
        $index [dict get $report arrival_time] [dict get [lindex $arrival 0 1] text] $launch_edge $launch_latency \
        $start_label $start_delay $tree_delay $tree_count $tree_cells $tree_wires]
    set term_text [join [lmap {text delay} $terms { format "%s %+.4f" $text $delay }] ", "]
    set capture_text "no capture clock path"
    if {$clock_index >= 0} {
        set capture_text [format "capture clock latency %.4f" $capture_latency]
    }
    puts [format "path_report: path %d required %.4f = %s %.4f + %s, %s" $index [dict get $report required_time] \
        [dict get [lindex $required 0 1] text] $capture_edge $capture_text $term_text]

    # Print the clock paths, with the part that both share
    set launch_names [lmap stage $launch_stages { dict get $stage name }]
    set capture_names [lmap stage $capture_stages { dict get $stage name }]
    set common [lmap name $launch_names { if {$name in $capture_names} { set name } else continue }]
    if {[llength $common]} {
        set last_common [lindex $common end]
        foreach stage $launch_stages {
            if {[dict get $stage name] eq $last_common} {
                set launch_common [expr {[dict get $stage time] - $launch_edge}]
            }
        }
        foreach stage $capture_stages {
            if {[dict get $stage name] eq $last_common} {
                set capture_common [expr {[dict get $stage time] - $capture_edge}]
            }
        }
        puts [format "path_report: path %d clocks share %d stages to %s (late %.4f, early %.4f ns), then launch branch %.4f, capture branch %.4f ns" \
            $index [llength $common] $last_common $launch_common $capture_common [expr {$launch_latency - $launch_common}] \
            [expr {$capture_latency - $capture_common}]]
    }
    print_stages launch $launch_stages $pins $common
    print_stages capture $capture_stages $pins $common

    # Print the reset tree along the path, from the startpoint's output
    # Its wire is set against the straight distance from the startpoint's output to the endpoint.
    set output_pin [dict get $pins [dict get [lindex $arrival $output_index 1] pin]]
    set travelled [print_stages reset [concat [stages $arrival $output_index $output_index] $tree_stages] $pins]
    lassign [pin_point $output_pin] start_x start_y
    lassign [pin_point [dict get $pins [dict get [lindex $tree_stages end] pin]]] reset_x reset_y
    set direct [expr {abs($reset_x - $start_x) + abs($reset_y - $start_y)}]
    puts [format "path_report: path %d reset tree wires span %.0f um from cell to cell, %.0f um straight from startpoint to endpoint" \
        $index $travelled $direct]

    # Size the whole fan-out tree of the startpoint's output
    if {![$output_pin is_top_level_port]} {
        set path_cells [lmap stage $tree_stages { if {[dict get $stage sink]} continue; dict get $stage name }]
        lassign [fanout_tree [db_pin $output_pin] $path_cells] cells deepest sinks levels
        set sink_text [join [lmap {name count} $sinks { set text "$count $name" }] ", "]
        puts [format "path_report: path %d fan-out of %s: %d buffers, inverters and path cells, %d levels at most, sinks %s" \
            $index [dict get [lindex $arrival $output_index 1] pin] $cells $deepest $sink_text]
        set level_text [join [lmap level [lsort -integer [dict keys $levels]] { set text "$level:[dict get $levels $level]" }] " "]
        puts "path_report: path $index sinks by level below $startpoint (level:count) $level_text"
    }
}
puts "path_report: done"
