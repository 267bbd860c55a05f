# Timing model check

source flow/settings/common.tcl
if {[info exists ::env(HANDOFF_LAYOUT_DIR)]} {
    set macro_view_dir $::env(HANDOFF_LAYOUT_DIR)/kit
}
foreach name {MODEL_CHECK_STEP MODEL_CHECK_MODE MODEL_CHECK_CORNER HANDOFF_DIR MODEL_CHECK_DIR} {
    if {![info exists ::env($name)]} {
        error "check_timing_model: set $name"
    }
}
set step $::env(MODEL_CHECK_STEP)
set mode $::env(MODEL_CHECK_MODE)
set corner $::env(MODEL_CHECK_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set check_dir $::env(MODEL_CHECK_DIR)
file mkdir $check_dir
set model_views {
    func {sdc bdet_model liberty bdet}
    shift {sdc bdet_model_shift liberty bdet_shift}
}
if {![dict exists $model_views $mode]} {
    error "check_timing_model: unknown mode '$mode', expected func or shift"
}
set model_sdc $handoff_dir/[dict get $model_views $mode sdc]_$corner.sdc
set liberty $handoff_dir/[dict get $model_views $mode liberty]_$corner.lib
if {[info exists ::env(MODEL_CHECK_LIBERTY)]} {
    set liberty $::env(MODEL_CHECK_LIBERTY)
}
set figure_file $check_dir/block_${mode}_$corner.txt

# Tolerance against the block run, in ns, by the sense of the difference
# An optimistic model hides a miss at the chip, so it may be off by little against the 0.05 ns hold uncertainty of
# the specification. A pessimistic one only costs the chip margin. The model comes from the router's timer and the
# block run from OpenSTA, the timer of sign-off. The two find different early delays through some cells, which made
# the hold checks of the first layout checked up to 0.086 ns pessimistic, while no arc was more than 0.004 ns
# optimistic.
set optimistic_tolerance 0.020
set pessimistic_tolerance 0.150

proc require_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "check_timing_model: $path is missing or empty"
    }
}

# Run a read and stop on any warning that it gives
proc read_cleanly {args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error "check_timing_model: '$args' failed: $message"
    }
    if {[regexp -line {^.*(Warning|Error).*$} $text line]} {
        error "check_timing_model: '$args' warned: $line"
    }
}

# Keep the largest figure of a key
proc keep_largest {figures_name key value} {
    upvar 1 $figures_name figures
    if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
        dict set figures $key $value
    }
}

# Find the checks of an input as {kind clock edge transition} -> ns
# A clocked check counts as the model writes it: setup is data delay less capture latency plus the setup time,
# and hold is capture latency less data delay plus the hold time. An input that a set_max_delay bounds counts its
# data delay plus the check, without clock latency, as the bound does.
proc input_figures {port} {
    set figures {}
    foreach transition {rise fall} {
        foreach delay {max min} {
            set path_ends [find_timing_paths -${transition}_from $port -path_delay $delay \
                -group_path_count 1000000 -endpoint_path_count 4]
            foreach path_end $path_ends {
                if {[$path_end is_unconstrained]} continue
                # A set_max_delay without -to also ends on loads that time nothing (antenna diodes), which no model holds
                set end_pin [$path_end pin]
                if {[$path_end target_clk] eq "NULL" && ![$end_pin is_top_level_port]} continue
                set start [[[$path_end path] start_path] arrival]
                set data [expr {[$path_end data_arrival_time] - $start}]
                set margin [$path_end margin]
                set clock -
                set edge -
                if {[$path_end target_clk] ne "NULL"} {
                    set clock [get_name [$path_end target_clk]]
                    set edge [string map {^ rise v fall} [[$path_end target_clk_edge] transition]]
                }
                if {[$path_end is_path_delay]} {
                    set kind bound_$delay
                    set value [expr {$delay eq "max" ? $data + $margin : $margin - $data}]
                } elseif {[$path_end is_check]} {
                    set latency [$path_end target_clk_delay]
                    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
                    set value [expr {$delay eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
                } elseif {[$path_end is_output_delay]} {
                    set kind through_$delay
                    set clock [get_full_name [$path_end pin]]
                    set value [expr {$delay eq "max" ? $data : -$data}]
                } else {
                    error "check_timing_model: path from [get_name $port] to [get_full_name [$path_end pin]] is of no kind that the check knows"
                }
                keep_largest figures [list $kind $clock $edge $transition] [expr {$value * 1e9}]
            }
        }
    }
    return $figures
}

# Find the clock-to-output delays of an output as {kind clock edge transition} -> ns, from the launching edge
# Early delays are kept negated, so that the largest is the worst for both.
proc output_figures {port} {
    set figures {}
    foreach clock [all_clocks] {
        foreach edge {rise fall} {
            set edge_time [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
            foreach transition {rise fall} {
                foreach delay {max min} {
                    set path_ends [find_timing_paths -${edge}_from $clock -${transition}_to $port -path_delay $delay \
                        -group_path_count 1 -endpoint_path_count 1]
                    foreach path_end $path_ends {
                        if {[$path_end is_unconstrained]} continue
                        set arrival [expr {([$path_end data_arrival_time] - $edge_time) * 1e9}]
                        set kind [expr {$delay eq "max" ? "late" : "early"}]
                        if {[$path_end is_path_delay]} {
                            set kind bound_$kind
                        }
                        keep_largest figures [list $kind [get_name $clock] $edge $transition] \
                            [expr {$delay eq "max" ? $arrival : -$arrival}]
                    }
                }
            }
        }
    }
    return $figures
}

# Find the figures of every port, as lines of port, direction, kind, clock, edge, transition and ns
proc port_figures {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set lines {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports} {
            lappend lines [list $name $direction clock - - - -]
            continue
        }
        set figures [expr {$direction eq "input" ? [input_figures $port] : [output_figures $port]}]
        if {[dict size $figures] == 0} {
            lappend lines [list $name $direction none - - - -]
        }
        dict for {key value} $figures {
            lappend lines [list $name $direction {*}$key [format %.4f $value]]
        }
    }
    return [lsort -dictionary $lines]
}

switch -- $step {
    block {
        # Time the routed block at this corner with the grade's derates and the hand-off parasitics
        require_file $model_sdc
        require_file $handoff_dir/bdet.v
        require_file $handoff_dir/bdet_$corner.spef
        set channel [open $model_sdc]
        set constraints [read $channel]
        close $channel
        if {![regexp -line {^set_timing_derate .*-late} $constraints]} {
            error "check_timing_model: $model_sdc sets no late derate, so the block run would not be aged"
        }
        read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
        foreach master $macro_masters {
            read_liberty $macro_view_dir/$master.lib
        }
        read_verilog $handoff_dir/bdet.v
        link_design bdet
        read_cleanly read_sdc $model_sdc
        read_cleanly read_spef $handoff_dir/bdet_$corner.spef
        report_worst_slack -max
        report_worst_slack -min

        # Write every port's figures
        set lines [port_figures]
        set channel [open $figure_file.part w]
        puts $channel "# port direction kind clock edge transition ns"
        foreach line $lines {
            puts $channel [join $line " "]
        }
        close $channel
        file rename -force $figure_file.part $figure_file
        puts "check_timing_model: $mode $corner block run gives [llength $lines] figures into $figure_file"
    }

    model {
        require_file $figure_file
        require_file $liberty
        require_file $model_sdc
        set name [file rootname [file tail $liberty]]

        # Write a top that holds the model alone, with the block's own ports
        set channel [open $handoff_dir/bdet.v]
        set declarations {}
        set connections {}
        set ports {}
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range port]} {
                lappend declarations " $direction $range$port;"
                lappend ports $port
                lappend connections "    .$port\($port\)"
            } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
                break
            }
        }
        close $channel
        if {![llength $declarations]} {
            error "check_timing_model: found no port declarations in $handoff_dir/bdet.v"
        }
        set top $check_dir/${name}_top.v
        set channel [open $top w]
        puts $channel "module bdet_model_top ([join $ports {, }]);"
        puts $channel [join $declarations \n]
        puts $channel " bdet u_bdet (\n[join $connections ,\n]\n );"
        puts $channel "endmodule"
        close $channel

        # Give the top the block's constraints without derates, which the model carries, and without reference pins
        # The reference pins lie inside the block, and a clock-to-output arc or check does not depend on the port delay.
        set channel [open $model_sdc]
        set commands {}
        set command ""
        foreach line [split [read $channel] \n] {
            append command $line
            if {[string index $line end] eq "\\"} {
                append command \n
                continue
            }
            lappend commands $command
            set command ""
        }
        close $channel
        set kept {}
        set dropped 0
        foreach command $commands {
            if {[regexp {^\s*set_timing_derate\M} $command]} {
                incr dropped
                continue
            }
            if {[regexp {^\s*current_design\M} $command]} continue
            regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $command "" command
            lappend kept $command
        }
        if {$dropped == 0} {
            error "check_timing_model: $model_sdc has no derates to leave out"
        }
        set top_sdc $check_dir/${name}_top.sdc
        set channel [open $top_sdc w]
        puts $channel [join $kept \n]
        close $channel

        # Time the model in that top
        read_cleanly read_liberty $liberty
        read_cleanly read_verilog $top
        read_cleanly link_design bdet_model_top
        read_cleanly read_sdc $top_sdc
        set model_lines [port_figures]

        # Read the block's figures
        set channel [open $figure_file]
        set block_lines {}
        foreach line [split [read $channel] \n] {
            if {[regexp {^#} $line] || [string trim $line] eq ""} continue
            if {[llength $line] != 7} {
                error "check_timing_model: unparsed line in $figure_file: $line"
            }
            lappend block_lines $line
        }
        close $channel

        # Compare port by port
        set block {}
        set model {}
        set block_ports {}
        set model_ports {}
        foreach {lines figures_name ports_name} [list $block_lines block block_ports $model_lines model model_ports] {
            foreach line $lines {
                lassign $line port direction kind clock edge transition value
                dict set $ports_name $port "$direction [expr {$kind in {clock none} ? $kind : "timed"}]"
                if {$kind ni {clock none}} {
                    dict set $figures_name [list $port $kind $clock $edge $transition] $value
                }
            }
        }
        set failures {}
        foreach port [lsort -dictionary -unique [concat [dict keys $block_ports] [dict keys $model_ports]]] {
            if {![dict exists $model_ports $port]} {
                lappend failures "FAIL $port is missing from the model"
            } elseif {![dict exists $block_ports $port]} {
                lappend failures "FAIL $port is in the model but not in the block"
            } elseif {[dict get $block_ports $port] ne [dict get $model_ports $port]} {
                lappend failures "FAIL $port is '[dict get $block_ports $port]' in the block run but '[dict get $model_ports $port]' in the model"
            }
        }
        set table [open $check_dir/${name}_${mode}.table w]
        puts $table [format "%-18s %-11s %-9s %-5s %-5s %9s %9s %8s" port kind clock edge to model block model-block]
        set worst {}
        foreach key [lsort -dictionary -unique [concat [dict keys $block] [dict keys $model]]] {
            lassign $key port kind clock edge transition
            set label "$port $kind $clock $edge $transition"
            if {![dict exists $model $key]} {
                lappend failures "FAIL $label: the block run has [dict get $block $key] ns, the model has no such arc"
                continue
            }
            if {![dict exists $block $key]} {
                lappend failures "FAIL $label: the model has [dict get $model $key] ns, the block run has no such path"
                continue
            }
            # Figures are kept so that larger is more pessimistic, and early delays are negated
            set sign [expr {[string match *early $kind] ? -1 : 1}]
            set model_value [expr {$sign * [dict get $model $key]}]
            set block_value [expr {$sign * [dict get $block $key]}]
            set pessimism [expr {[dict get $model $key] - [dict get $block $key]}]
            puts $table [format "%-18s %-11s %-9s %-5s %-5s %9.4f %9.4f %8.4f" $port $kind $clock $edge $transition \
                $model_value $block_value [expr {$model_value - $block_value}]]
            if {![dict exists $worst $kind] || abs($pessimism) > abs([lindex [dict get $worst $kind] 0])} {
                dict set worst $kind [list $pessimism $label $model_value $block_value]
            }
            # An output that a set_max_delay -to bounds keeps the clock latency in its arc, which only adds pessimism
            set sense [expr {$pessimism < 0 ? "optimistic" : "pessimistic"}]
            set limit [set ${sense}_tolerance]
            if {$kind in {bound_late bound_early} && $sense eq "pessimistic"} continue
            if {abs($pessimism) > $limit} {
                lappend failures [format "FAIL %s: model %.4f ns against %.4f ns in the block run, %s by %.4f ns (tolerance %.3f)" \
                    $label $model_value $block_value $sense [expr {abs($pessimism)}] $limit]
            }
        }
        close $table

        # Report the worst of each kind and every failure
        puts "check_timing_model: $mode $corner, [file tail $liberty] against the block run, [dict size $block] figures"
        foreach kind [lsort [dict keys $worst]] {
            lassign [dict get $worst $kind] pessimism label model_value block_value
            set sense [expr {$pessimism < 0 ? "optimistic" : "pessimistic"}]
            set note [expr {$kind in {bound_late bound_early} ? ", held against optimism only" : ""}]
            puts [format "check_timing_model: worst %-11s %s: model %.4f, block %.4f ns, %s by %.4f%s" $kind $label $model_value $block_value \
                $sense [expr {abs($pessimism)}] $note]
        }
        foreach failure $failures {
            puts "check_timing_model: $failure"
        }
        set limits [format "%.3f ns optimistic and %.3f ns pessimistic" $optimistic_tolerance $pessimistic_tolerance]
        if {[llength $failures]} {
            puts "check_timing_model: $mode $corner FAIL, [llength $failures] arcs beyond $limits, or missing"
            exit 1
        }
        puts "check_timing_model: $mode $corner PASS, every arc within $limits of the block run"
    }

    default {
        error "check_timing_model: unknown step '$step'"
    }
}
