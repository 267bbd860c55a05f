# Spare gate reach and clock leaf headroom

source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
set work_dir build/spare_reach
if {[info exists ::env(SPARE_REACH_DIR)]} {
    set work_dir $::env(SPARE_REACH_DIR)
}
file mkdir $work_dir

# Limits of the specification, and sign-off's clock pin limit at the typical corner
set data_limit 0.75
set clock_limit 0.40
set typical_clock_limit 0.15

# Reach case
# The wire runs 200 um between via stacks up to met3 and ends on one nand2_1 input. Data inputs switch at the
# data limit and a spare flip-flop's clock at the clock limit, so the table holds for any legal input edge.
set reach_length 200.0
set reach_segments 20
set reach_input_slew 0.75
set load_cell sky130_fd_sc_hd__nand2_1
set load_pin A
set alternatives {xor2_1 xor2_2 a21oi_2 nor2_2 nand2_1 inv_1 buf_1}

# Leaf case
# The leaf buffer stands in the middle of four arms with eight flip-flops each. The spare flip-flops hang together
# at the end of a stub from the tip of one arm.
set leaf_cell sky130_fd_sc_hd__clkbuf_16
set leaf_sink_cell $spare_room_cell
set leaf_sinks 32
set leaf_arms 4
set leaf_load 0.130
# The leaf buffer's input is at the tree stage's slew target at the slow corner and at 0.15 ns elsewhere.
set leaf_input_slew {ss_100C_1v60 0.25 tt_025C_1v80 0.15 ff_n40C_1v95 0.15}
set leaf_cases {0 50 1 50 2 50 1 100 2 100}
set leaf_sweep {0.100 0.105 0.110 0.115 0.120 0.125 0.130 0.135 0.140}
set sweep_extra 2
set sweep_stub 100
set stub_step 10.0

# Kit corner of the wire for each cell corner
set wire_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# Time each corner in its own session, because a linked netlist takes its cells from one Liberty file
if {![info exists ::env(SPARE_REACH_CORNER)]} {
    read_lef $tech_lef
    read_lef $cell_lef

    # Sum one group from the cell LEF
    set group_area 0.0
    set group_cells 0
    foreach {kind master_name count} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare_reach: no LEF macro $master_name"
        }
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        set area [expr {$count * $width * $height}]
        set group_area [expr {$group_area + $area}]
        incr group_cells $count
        puts [format "spare_reach: group %-5s %d x %-28s %5.2f x %4.2f um  %6.2f um2" $kind $count $master_name \
            $width $height $area]
    }
    puts [format "spare_reach: group of %d cells, %.2f um2" $group_cells $group_area]

    set failed {}
    foreach {scene corner library} $scene_corners {
        set ::env(SPARE_REACH_CORNER) $corner
        if {[catch {exec [info nameofexecutable] -exit -no_init [info script] >@ stdout 2>@ stderr} message]} {
            lappend failed $corner
        }
    }
    unset ::env(SPARE_REACH_CORNER)
    if {[llength $failed]} {
        puts "spare_reach: FAIL at [join $failed {, }]"
        exit 1
    }
    puts "spare_reach: done, files in $work_dir"
    exit 0
}

set corner $::env(SPARE_REACH_CORNER)
set library ""
foreach {scene name corner_library} $scene_corners {
    if {$name eq $corner} {
        set library $cell_lib_dir/$corner_library.lib
    }
}
if {$library eq "" || ![file readable $library]} {
    error "spare_reach: no Liberty file for $corner"
}
set clock_pin_limit [expr {$corner eq "tt_025C_1v80" ? $typical_clock_limit : $clock_limit}]

read_lef $tech_lef
read_lef $cell_lef
read_liberty $library
puts "spare_reach: $corner from [file tail $library]"

# Check every cell that the cases need
set drivers {}
if {$corner eq "ss_100C_1v60"} {
    foreach {kind master_name count} $spare_mix {
        if {$kind ne "tie"} {
            lappend drivers $master_name
        }
    }
    foreach name $alternatives {
        lappend drivers sky130_fd_sc_hd__$name
    }
}
foreach name [concat $drivers $load_cell $leaf_cell $leaf_sink_cell] {
    set cell [get_lib_cells -quiet */$name]
    if {$cell eq ""} {
        error "spare_reach: $name is not in [file tail $library]"
    }
    if {[get_lib_pins -quiet -of_objects $cell -filter "direction == output"] eq ""} {
        error "spare_reach: $name has no output pin in [file tail $library]"
    }
}

# Read the wire of this corner from the kit's technology LEF
# Resistance per um is the highest of met1 to met3 at minimum width, and each end climbs mcon, via and via2.
set kit_tech_lef [file dirname $cell_lib_dir]/techlef/sky130_fd_sc_hd__[dict get $wire_corners $corner].tlef
set channel [open $kit_tech_lef]
set layer ""
set widths [dict create]
set sheets [dict create]
set cuts [dict create]
foreach line [split [read $channel] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s+WIDTH ([0-9.]+) ;} $line -> value]} {
        dict set widths $layer $value
    } elseif {[regexp {^\s+RESISTANCE RPERSQ ([0-9.]+) ;} $line -> value]} {
        dict set sheets $layer $value
    } elseif {[regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> value]} {
        dict set cuts $layer $value
    }
}
close $channel
set ohms_per_um 0.0
foreach name {met1 met2 met3} {
    if {![dict exists $widths $name] || ![dict exists $sheets $name]} {
        error "spare_reach: no width or sheet resistance of $name in $kit_tech_lef"
    }
    set ohms_per_um [expr {max($ohms_per_um, [dict get $sheets $name] / [dict get $widths $name])}]
}
set stack_ohms 0.0
foreach name {mcon via via2} {
    if {![dict exists $cuts $name]} {
        error "spare_reach: no resistance of $name in $kit_tech_lef"
    }
    set stack_ohms [expr {$stack_ohms + [dict get $cuts $name]}]
}

# Write the netlist of every case
# Every data input is on one ideal port, so each output's slew is the worst over its arcs.
proc input_pins {name} {
    set pins {}
    foreach pin [get_lib_pins -of_objects [get_lib_cells */$name] -filter "direction == input"] {
        lappend pins [get_property $pin name]
    }
    return $pins
}

proc output_pin {name} {
    return [get_property [lindex [get_lib_pins -of_objects [get_lib_cells */$name] -filter "direction == output"] 0] name]
}

proc instance_text {name inst connections} {
    set ports [lmap pin [input_pins $name] {
        if {[dict exists $connections $pin]} continue
        if {$pin eq "CLK"} {
            format ".CLK(clk)"
        } else {
            format ".%s(data_in)" $pin
        }
    }]
    dict for {pin net} $connections {
        lappend ports ".$pin\($net\)"
    }
    return "  $name $inst ([join $ports {, }]);\n"
}

set verilog "module spare_reach (data_in, clk, reach_clk);\n  input data_in;\n  input clk;\n  input reach_clk;\n"
set nets {}
set cases {}
foreach name $drivers {
    set short [string map {sky130_fd_sc_hd__ {}} $name]
    set output [output_pin $name]
    foreach model {rc lumped met1} {
        set net reach_${model}_$short
        lappend nets $net
        set connections [dict create $output $net]
        if {"CLK" in [input_pins $name]} {
            dict set connections CLK reach_clk
        }
        append verilog [instance_text $name driver_${model}_$short $connections]
        append verilog [instance_text $load_cell load_${model}_$short [dict create $load_pin $net]]
    }
    lappend cases $short $output
}

set leaves {}
foreach {extra stub} $leaf_cases {
    lappend leaves base_${extra}_$stub $leaf_load $extra $stub
}
foreach load $leaf_sweep {
    lappend leaves sweep_[format %03.0f [expr {$load * 1000}]] $load $sweep_extra $sweep_stub
}
foreach {leaf load extra stub} $leaves {
    lappend nets leaf_$leaf leaf_lumped_$leaf
    append verilog [instance_text $leaf_cell driver_$leaf [dict create A clk X leaf_$leaf]]
    append verilog [instance_text $leaf_cell driver_lumped_$leaf [dict create A clk X leaf_lumped_$leaf]]
    for {set sink 0} {$sink < $leaf_sinks + $extra} {incr sink} {
        append verilog [instance_text $leaf_sink_cell sink_${leaf}_$sink [dict create CLK leaf_$leaf]]
    }
}
append verilog "  wire [join $nets {, }];\nendmodule\n"
set netlist_file $work_dir/spare_reach_$corner.v
set channel [open $netlist_file w]
puts -nonewline $channel $verilog
close $channel

read_verilog $netlist_file
link_design spare_reach
source $platform_dir/setRC.tcl

# Take the highest capacitance per um of met1 to met3 from the flow's wire figures
# The kit's LEF gives area and edge capacitance only, about half of these, because it leaves out the neighbours.
set farads_per_um 0.0
foreach name {met1 met2 met3} {
    set layer [[ord::get_db_tech] findLayer $name]
    set farads_per_um [expr {max($farads_per_um, [est::layer_capacitance $layer [sta::cmd_scene]] * 1e-6)}]
}
set pf_per_um [expr {$farads_per_um * 1e12}]
puts [format "spare_reach: wire %.4f ohm/um from %s, %.4f fF/um from setRC.tcl, %.1f ohm a via stack" \
    $ohms_per_um [file tail $kit_tech_lef] [expr {$pf_per_um * 1000}] $stack_ohms]

# Take the flow's own signal wire for comparison
set signal_ohms_per_um [expr {[est::wire_signal_resistance [sta::cmd_scene]] * 1e-6}]
set signal_pf_per_um [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
if {[llength $drivers]} {
    puts [format "spare_reach: signal wire of the flow %.4f ohm/um, %.4f fF/um" $signal_ohms_per_um \
        [expr {$signal_pf_per_um * 1000}]]
}

# Write the wires as distributed RC in a SPEF file
# A chain of pi segments carries the wire, and a via stack joins it to each pin.
set spef_file $work_dir/spare_reach_$corner.spef
set channel [open $spef_file w]
puts $channel "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"spare_reach.tcl\""
puts $channel "*VERSION \"1\"\n*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $channel "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"

proc write_net {channel net pins caps resistors} {
    set total [tcl::mathop::+ 0.0 {*}[dict values $caps]]
    puts $channel "*D_NET $net [format %.6f $total]"
    puts $channel "*CONN"
    foreach {pin direction} $pins {
        puts $channel "*I $pin $direction"
    }
    puts $channel "*CAP"
    set index 0
    dict for {node cap} $caps {
        puts $channel "[incr index] $node [format %.6f $cap]"
    }
    puts $channel "*RES"
    set index 0
    foreach {from to ohms} $resistors {
        puts $channel "[incr index] $from $to [format %.4f $ohms]"
    }
    puts $channel "*END\n"
}

# Add a wire of some segments from one node to a new chain, and return its last node
proc add_chain {caps_name resistors_name net start length segments ohms_per_um pf_per_um} {
    upvar $caps_name caps $resistors_name resistors
    set segment_cap [expr {$length / $segments * $pf_per_um}]
    set segment_ohms [expr {$length / $segments * $ohms_per_um}]
    set node $start
    for {set index 1} {$index <= $segments} {incr index} {
        set next $net:[incr ::node_count]
        if {![dict exists $caps $node]} {
            dict set caps $node 0.0
        }
        dict set caps $node [expr {[dict get $caps $node] + $segment_cap / 2}]
        dict set caps $next [expr {$segment_cap / 2}]
        lappend resistors $node $next $segment_ohms
        set node $next
    }
    return $node
}

set node_count 0
foreach {short output} $cases {
    foreach {model ohms_per_unit pf_per_unit} [list rc $ohms_per_um $pf_per_um met1 $signal_ohms_per_um $signal_pf_per_um] {
        set net reach_${model}_$short
        set caps [dict create $net:0 0.0]
        set resistors [list driver_${model}_$short:$output $net:0 $stack_ohms]
        set end [add_chain caps resistors $net $net:0 $reach_length $reach_segments $ohms_per_unit $pf_per_unit]
        lappend resistors $end load_${model}_$short:$load_pin $stack_ohms
        write_net $channel $net [list driver_${model}_$short:$output O load_${model}_$short:$load_pin I] $caps $resistors
    }
}

set sink_cap [get_property [get_lib_pins */$leaf_sink_cell/CLK] capacitance]
set leaf_arm_length {}
foreach {leaf load extra stub} $leaves {
    set net leaf_$leaf
    set arm_sinks [expr {$leaf_sinks / $leaf_arms}]
    set arm_length [expr {($load - $leaf_sinks * $sink_cap) / $pf_per_um / $leaf_arms}]
    if {$arm_length <= 0} {
        error "spare_reach: a leaf of $load pF holds no wire beside $leaf_sinks clock pins"
    }
    dict set leaf_arm_length $leaf $arm_length
    set pins [list driver_$leaf:X O]
    set caps [dict create $net:0 0.0]
    set resistors [list driver_$leaf:X $net:0 $stack_ohms]
    set sink 0
    for {set arm 0} {$arm < $leaf_arms} {incr arm} {
        set node $net:0
        for {set index 0} {$index < $arm_sinks} {incr index} {
            set node [add_chain caps resistors $net $node [expr {$arm_length / $arm_sinks}] 1 $ohms_per_um $pf_per_um]
            lappend pins sink_${leaf}_$sink:CLK I
            lappend resistors $node sink_${leaf}_$sink:CLK $stack_ohms
            incr sink
        }
        if {$arm == 0} {
            set tip $node
        }
    }
    if {$extra} {
        set node [add_chain caps resistors $net $tip $stub [expr {max(1, round($stub / $stub_step))}] $ohms_per_um \
            $pf_per_um]
        for {set index 0} {$index < $extra} {incr index} {
            lappend pins sink_${leaf}_$sink:CLK I
            lappend resistors $node sink_${leaf}_$sink:CLK $stack_ohms
            incr sink
        }
    }
    write_net $channel $net $pins $caps $resistors
}
close $channel
read_spef $spef_file

# Time the cases
create_clock -name clk -period 12.5 [get_ports clk]
create_clock -name reach_clk -period 12.5 [get_ports reach_clk]
set_propagated_clock [all_clocks]
set_input_transition $reach_input_slew [get_ports data_in]
set_input_transition $clock_limit [get_ports reach_clk]
set_input_transition [dict get $leaf_input_slew $corner] [get_ports clk]
foreach {short output} $cases {
    set_load [expr {$reach_length * $pf_per_um}] [get_nets reach_lumped_$short]
}
foreach {leaf load extra stub} $leaves {
    set_load [expr {$load + $extra * ($stub * $pf_per_um + $sink_cap)}] [get_nets leaf_lumped_$leaf]
}

# Return the larger of a pin's rise and fall slews, and fail on a slew that no table gave
proc pin_slew {name} {
    set pin [get_pins $name]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {!($rise > 0 && $fall > 0 && $rise < 1e3 && $fall < 1e3)} {
        error "spare_reach: no rise and fall slew at $name ($rise, $fall), a transition table is missing"
    }
    return [expr {max($rise, $fall)}]
}

set failures 0

# Report each gate driving the reach at the slow corner
if {[llength $cases]} {
    puts [format "spare_reach: reach %.0f um, input slew %.2f ns, load %s/%s %.4f pF, wire %.4f pF and %.0f ohm in %d segments" \
        $reach_length $reach_input_slew [string map {sky130_fd_sc_hd__ {}} $load_cell] $load_pin \
        [get_property [get_lib_pins */$load_cell/$load_pin] capacitance] [expr {$reach_length * $pf_per_um}] \
        [expr {$reach_length * $ohms_per_um + 2 * $stack_ohms}] $reach_segments]
    puts [format "spare_reach: %-10s %-6s %9s %9s %9s %9s %7s" cell role output load lumped "met1 load" margin]
    set spare_masters [lmap {kind master_name count} $spare_mix { set master_name }]
    foreach {short output} $cases {
        set driver_slew [pin_slew driver_rc_$short/$output]
        set load_slew [pin_slew load_rc_$short/$load_pin]
        set lumped_slew [pin_slew driver_lumped_$short/$output]
        set signal_slew [pin_slew load_met1_$short/$load_pin]
        set worst [expr {max($driver_slew, $load_slew)}]
        set margin [expr {100.0 * ($data_limit - $worst) / $data_limit}]
        set role [expr {"sky130_fd_sc_hd__$short" in $spare_masters ? "spare" : "weaker"}]
        puts [format "spare_reach: %-10s %-6s %6.3f ns %6.3f ns %6.3f ns %6.3f ns %6.0f%%" \
            $short/$output $role $driver_slew $load_slew $lumped_slew $signal_slew $margin]
        if {$role eq "spare" && $worst > $data_limit} {
            puts "spare_reach: FAIL spare $short over $data_limit ns at $reach_length um"
            incr failures
        }
    }
}

# Report the leaf with more flip-flops on a stub
puts [format "spare_reach: leaf %s at %s, input slew %.2f ns, %d %s clock pins of %.4f pF on %d arms, limit %.2f ns" \
    [string map {sky130_fd_sc_hd__ {}} $leaf_cell] $corner [dict get $leaf_input_slew $corner] $leaf_sinks \
    [string map {sky130_fd_sc_hd__ {}} $leaf_sink_cell] $sink_cap $leaf_arms $clock_pin_limit]
set roomy ""
foreach {leaf load extra stub} $leaves {
    set driver_slew [pin_slew driver_$leaf/X]
    set leaf_slew 0.0
    for {set sink 0} {$sink < $leaf_sinks} {incr sink} {
        set leaf_slew [expr {max($leaf_slew, [pin_slew sink_${leaf}_$sink/CLK])}]
    }
    set spare_slew 0.0
    for {set sink $leaf_sinks} {$sink < $leaf_sinks + $extra} {incr sink} {
        set spare_slew [expr {max($spare_slew, [pin_slew sink_${leaf}_$sink/CLK])}]
    }
    set worst [expr {max($leaf_slew, $spare_slew)}]
    set total [expr {$load + $extra * ($stub * $pf_per_um + $sink_cap)}]
    set lumped_slew [pin_slew driver_lumped_$leaf/X]
    set verdict [expr {$worst <= $clock_pin_limit ? "within" : "over"}]
    set added "-"
    if {$extra} {
        set added [format %.3f $spare_slew]
    }
    puts [format "spare_reach: leaf %.3f pF, arms %3.0f um, %d more at %3.0f um, %.3f pF: output %.3f, clock pins %.3f, more %s, lumped %.3f ns, %s" \
        $load [dict get $leaf_arm_length $leaf] $extra $stub $total $driver_slew $leaf_slew $added $lumped_slew $verdict]
    if {[string match sweep_* $leaf] && $worst <= $clock_pin_limit} {
        set roomy $load
    }
}
set room [format "%d more flip-flops at %d um within %.2f ns at %s" $sweep_extra $sweep_stub $clock_pin_limit $corner]
if {$roomy eq ""} {
    puts [format "spare_reach: no leaf of %.3f pF or more takes %s" [lindex $leaf_sweep 0] $room]
} elseif {$roomy == [lindex $leaf_sweep end]} {
    puts [format "spare_reach: every leaf up to %.3f pF, the largest tried, takes %s" $roomy $room]
} else {
    puts [format "spare_reach: a leaf of up to %.3f pF takes %s" $roomy $room]
}

if {$failures} {
    puts "spare_reach: $failures failures at $corner"
    exit 1
}
