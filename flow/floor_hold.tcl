# Floor hold change

source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/change.tcl
source flow/checks.tcl
source flow/scenes.tcl
source flow/clock_tree.tcl

file mkdir $change_dir
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_scenes $constraints $change_dir/change_constraints.log
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Read the layout tool's route check and its way of holding a net to its layers
proc hold_net_layers {layers names} {}
proc check_routes {report} {
    error "no route check for this layout tool"
}
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/routes.tcl]} {
    source $::env(LAYOUT_HOOKS)/routes.tcl
}

set block [ord::get_db_block]
set reach [ord::microns_to_dbu $change_reach]
set low_tie_pins {A A0 A1 A2 B B1 S}

# Find a register of the RTL by the name that synthesis gave it
proc register {name} {
    set prefix "$name\$"
    set found {}
    foreach inst [$::block getInsts] {
        if {[string equal -length [string length $prefix] $prefix [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "change: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "change: [$inst getName]/$pin is open"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "change: [$net getName] has no driver"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Take the free spare cells by group and function
# A spare is free while its output is open and each input is on its group's tie nets.
set free [dict create]
set functions [dict create]
foreach {function master} $change_masters {
    dict set functions $master $function
}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(g\[0-9\]+)_" [$inst getName] -> group]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $functions $master]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set used 1
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match "${spare_prefix}${group}_*" [$net getName]])} {
            set used 1
        }
    }
    if {!$used} {
        dict lappend free [dict get $functions $master] $inst
    }
}
puts "change: [join [lmap function [lsort [dict keys $free]] { format "%d %s" [llength [dict get $free $function]] $function }] {, }] spares free"

# Registers that the change reads and writes
set detected [pin_net [register u_refine.detected] Q]
set floor_valid [pin_net [register u_refine.floor_valid_now] Q]
set seam_state [lmap bit {0 1} { pin_net [register "u_refine.seam_now\[$bit\]"] Q }]
set peak_mean [lmap bit {5 6 7} { pin_net [register "u_refine.peak_mean\[$bit\]"] Q }]
set seam_registers [lmap bit {0 1} { register "u_refine.seam_next\[$bit\]" }]
set floor_registers [lmap carrier {0 1 2 3 4 5 6 7} { register "u_refine.floor_load\[$carrier\]" }]

# Pick the free spare of a function nearest to the pins that it joins
# Pins are the drivers of its input nets and the loads given for its output. Among spares within reach of
# every pin, the one with the smallest largest distance wins.
proc pick {function sources {loads {}}} {
    set pins [concat [lmap net $sources { driver $net }] $loads]
    set best ""
    foreach inst [dict get $::free $function] {
        set far [tcl::mathfunc::max {*}[lmap pin $pins { distance $inst $pin }]]
        if {$far <= $::reach && ($best eq "" || $far < $best_far)} {
            set best $inst
            set best_far $far
        }
    }
    return $best
}

proc take {inst} {
    foreach function [dict keys $::free] {
        dict set ::free $function [lsearch -all -inline -not -exact [dict get $::free $function] $inst]
    }
}

# Wire a spare: inputs from nets, output onto a new net
set changed {}
set new_nets {}
set cut_nets {}
set used {}
proc wire {inst function inputs output_name} {
    $inst setDoNotTouch 0
    set group ""
    regexp "^$::spare_prefix\(g\[0-9\]+\)_" [$inst getName] -> group
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        lappend ::changed $tie
        $iterm disconnect
        $iterm connect $net
        lappend ::changed $net
    }
    set output [odb::dbNet_create $::block $output_name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    lappend ::changed $output
    lappend ::new_nets $output
    lappend ::used [list $inst $group $function $inputs]
    take $inst
    return $output
}

# Move a register's D pin onto a new net
proc redirect {register net} {
    set iterm [$register findITerm D]
    lappend ::changed [$iterm getNet]
    lappend ::cut_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}

proc need {inst what} {
    if {$inst eq ""} {
        foreach entry $::used {
            lassign [centre [lindex $entry 0]] x y
            puts [format "change: taken %s at %.1f %.1f" [[lindex $entry 0] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        error "change: no free spare within $::change_reach um for $what"
    }
    return $inst
}

global_route -start_incremental

# Buffer the detect register's output
# Its flip-flop has drive 1, and the change adds three gate inputs 50 to 80 um away, so one buffer near the
# register takes them.
set detected_copy [wire [need [pick buf [list $detected]] "the detect buffer"] buf [list A $detected] u_refine.floor_hold_detected]

# Hold term, low while the floor is valid, PEAK_MEAN is 32 or more, and this hop or the last one was detected
# floor_hold_n = !(valid & (pm5 | pm6 | pm7) & (detected | seam_now != NONE)), from the spares' OAI and AOI
# gates: the PEAK_MEAN term first, beside its registers, then the detect and seam term beside theirs. The last
# gate drives the enable gates, so it is also picked within reach of the floor-load registers.
set mean_valid_n [wire [need [pick o21ai [list {*}[lrange $peak_mean 0 1] $floor_valid]] "the PEAK_MEAN term"] o21ai \
    [list A1 [lindex $peak_mean 0] A2 [lindex $peak_mean 1] B1 $floor_valid] u_refine.floor_hold_mean_n]
set mean_valid [wire [need [pick inv [list $mean_valid_n]] "the PEAK_MEAN term"] inv [list A $mean_valid_n] u_refine.floor_hold_mean]
set valid_n [wire [need [pick a21oi [list [lindex $peak_mean 2] $floor_valid $mean_valid]] "the PEAK_MEAN term"] a21oi \
    [list A1 [lindex $peak_mean 2] A2 $floor_valid B1 $mean_valid] u_refine.floor_hold_valid_n]
set valid [wire [need [pick inv [list $valid_n]] "the PEAK_MEAN term"] inv [list A $valid_n] u_refine.floor_hold_valid]
set seam_valid_n [wire [need [pick o21ai [concat $seam_state $valid]] "the seam term"] o21ai \
    [list A1 [lindex $seam_state 0] A2 [lindex $seam_state 1] B1 $valid] u_refine.floor_hold_seam_n]
set seam_valid [wire [need [pick inv [list $seam_valid_n]] "the seam term"] inv [list A $seam_valid_n] u_refine.floor_hold_seam]
set hold_cell [need [pick a21oi [list $detected_copy $valid $seam_valid] $floor_registers] "the hold term"]
set hold_n [wire $hold_cell a21oi [list A1 $detected_copy A2 $valid B1 $seam_valid] u_refine.floor_hold_n]

# Gate the floor-load enables with the hold term
# Each carrier's enable is a nor2 of its carrier decode and one term that loads only these eight gates; the
# step decode and the eligible term behind that term also feed the seam banks and the detect register, and
# stay as they are. Each enable gate's input moves from the term to the term OR the hold term, so every carrier's
# enable is gated in its own gate. A spare after each enable gate would hang 100 to 160 um of wire on these
# drive-1 outputs, where sign-off read up to 1.01 ns of transition at the slow corner.
set enable_gates [lmap register $floor_registers { driver [pin_net $register D] }]
set shared ""
foreach iterm [[lindex $enable_gates 0] getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? [$load getInst] : [continue]} }]
    if {[lsort $loads] eq [lsort $enable_gates]} {
        set shared $net
    }
}
if {$shared eq ""} {
    error "change: no net loads exactly the eight floor-load enable gates"
}
set shared_n [wire [need [pick inv [list $shared]] "the enable term"] inv [list A $shared] u_refine.floor_load_term_n]
set shared_held [wire [need [pick nand2 [list $shared_n $hold_n] $enable_gates] "the enable term"] nand2 \
    [list A $shared_n B $hold_n] u_refine.floor_load_term_held]
lappend changed $shared
lappend cut_nets $shared
foreach gate $enable_gates {
    foreach iterm [$gate getITerms] {
        if {[$iterm getNet] eq $shared} {
            $iterm disconnect
            $iterm connect $shared_held
        }
    }
}

# Write HELD where a detected hop left NONE
# Bit 0 becomes detected and not lag-beyond, bit 1 detected and not reported-at-127. The old bits (deferring
# for bit 1, sending at delay 127 for bit 0) each imply detected, so an XOR with detected gives each new bit.
foreach register $seam_registers bit {0 1} {
    set old [pin_net [lindex $seam_registers [expr {1 - $bit}]] D]
    set code [wire [need [pick xor2 [list $detected_copy $old] [list $register]] "seam bit $bit"] xor2 \
        [list A $detected_copy B $old] u_refine.seam_code_$bit]
    lappend seam_codes $register $code
}
foreach {register code} $seam_codes {
    redirect $register $code
}

# Check the reach of every spare to the pins that it joins
foreach entry $used {
    lassign $entry inst group function inputs
    set pins [lmap {pin net} $inputs { driver $net }]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isOutputSignal]} {
                lappend pins [$load getInst]
            }
        }
    }
    set far [tcl::mathfunc::max {*}[lmap pin $pins { distance $inst $pin }]]
    if {$far > $reach} {
        error "change: [$inst getName] lies [ord::dbu_to_microns $far] um from a pin that it joins"
    }
    puts [format "change: spare %s, group %s, %s, %.1f um to the farthest of its %d pins" [$inst getName] $group \
        $function [ord::dbu_to_microns $far] [llength $pins]]
    $inst setDoNotTouch 1
}
set channel [open $change_dir/change_spares.txt w]
puts $channel [join [lmap entry $used { [lindex $entry 0] getName }] \n]
close $channel
set groups [lsort -unique [lmap entry $used { lindex $entry 1 }]]
puts "change: [llength $used] spares from [llength $groups] groups ([join $groups {, }])"

# Route the changed nets alone
# Every other signal net is marked special for the route, which the router leaves as it is.
set changed [lsort -unique $changed]
set new_nets [lsort -unique $new_nets]
set cut_nets [lsort -unique $cut_nets]
set tie_nets [lmap net $changed { expr {[string match "${spare_prefix}*" [$net getName]] ? $net : [continue]} }]
set tapped_nets [lmap net $changed { expr {$net in $new_nets || $net in $cut_nets || $net in $tie_nets ? [continue] : $net} }]
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[string match "${spare_prefix}*" [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set changed_names [lsort [lmap net $changed { $net getName }]]
hold_net_layers $change_layers $changed_names
global_route -end_incremental
set others {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $changed} continue
    $net setSpecial
    lappend others $net
}
detailed_route -output_drc $change_dir/change_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -bridge_antennas -verbose 1
foreach net $others {
    $net clearSpecial
}
set channel [open $change_dir/change_nets.txt w]
puts $channel [join $changed_names \n]
close $channel

# Write the frozen table that names these nets
set channel [open $change_dir/frozen.toml w]
puts $channel "# Frozen table of the floor hold change, written by flow/floor_hold.tcl; make eco-frozen copies it to signoff/"
puts $channel {[frozen]}
puts $channel {start = "build/flow/final.def"}
puts $channel {keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]}
puts $channel {layers = ["mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]}
puts $channel "except = \[\n[join [lmap name $changed_names { format {    "%s",} [string map {\\ \\\\} $name] }] \n]\n\]"
puts $channel [join [list "reason = \"the change's own nets: [llength $new_nets] new nets of the spares that it wires,"\
    "[llength $cut_nets] nets whose loads it moves to a spare, [llength $tapped_nets] register outputs that it taps and"\
    "[llength $tie_nets] tie nets that the used spares leave; each is routed again, and every other wire stays\""] " "]
puts $channel ""
puts $channel {[[goal]]}
puts $channel {figure = "nets_rerouted"}
puts $channel "min = [llength $changed_names]"
puts $channel "max = [llength $changed_names]"
close $channel
puts "change: routed [llength $changed] nets again, [llength $others] signal nets held"

# Count what the router left
check_routes $change_dir/change_check.rpt
set channel [open $change_dir/change_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "change: $markers router violations left"
set antennas [check_antennas]
puts "change: $antennas antenna violations"
check_placement
check_supplies $power_net $ground_net

# Time the extracted routes
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes "extracted"

write_db $change_dir/final.odb
write_def $change_dir/final.def
write_verilog $change_dir/final.v
if {$markers || $antennas} {
    error "change: $markers router violations and $antennas antenna violations"
}
