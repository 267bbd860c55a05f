# Trunk pin columns on the placed tree

source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/trunks.tcl
source flow/trunk_wires.tcl
source flow/trunk_place.tcl

set database $build_dir/cts.odb
if {[info exists ::env(TRUNK_PINS_DB)]} {
    set database $::env(TRUNK_PINS_DB)
}
# Cells of the block reported apart: clock gates whose names match, with the inverters that they drive
set block_pattern {*u_delay*}
if {[info exists ::env(TRUNK_PINS_BLOCK)]} {
    set block_pattern $::env(TRUNK_PINS_BLOCK)
}
set strap_pitch 20.4
read_db $database
set block [ord::get_db_block]
trunk_place_setup
puts "trunk_pins: reading $database"

# Collect every trunk pin with its kept column
set trunks [trunk_nets]
set cells [trunk_cells $trunks]
set pins {}
foreach inst $cells {
    lassign [$inst getLocation] origin_x origin_y
    set row_y [[$inst getBBox] yMin]
    foreach entry [trunk_cell_pins $inst $trunks] {
        lassign $entry iterm net spans
        set property [odb::dbIntProperty_find $iterm trunk_column]
        set x ""
        if {$property ne "NULL"} {
            set x [expr {$origin_x + [$property getValue]}]
        }
        lappend pins [list $iterm $net $row_y $x]
    }
}

# Pick the block: matching gates and their driving inverters
set members {}
foreach inst $cells {
    if {![string match *dlclkp* [[$inst getMaster] getName]] || ![string match $block_pattern [$inst getName]]} continue
    lappend members $inst
    set pair [trunk_gate_pair $inst]
    if {[llength $pair]} {
        lappend members [[lindex $pair 1] getInst]
    }
}

# Seed a fault for the check's own test: one block pin loses its column
if {[info exists ::env(TRUNK_PINS_SEED)]} {
    foreach entry $pins {
        lassign $entry iterm net row_y x
        if {[$iterm getInst] ni $members || $x eq ""} continue
        lset pins [lsearch -exact $pins $entry] 3 ""
        puts "trunk_pins: seeded fault, [[$iterm getInst] getName]/[[$iterm getMTerm] getName] without a column"
        break
    }
}

# Measure each pin's column against the straps and the other trunks' columns within the rule's rows
set row_height $trunk_place_row_height
set gap [ord::microns_to_dbu $trunk_column_gap]
set clearance [ord::microns_to_dbu $trunk_column_clearance]
foreach entry $pins {
    lassign $entry iterm net row_y x
    if {$x ne ""} {
        lappend by_row($row_y) [list $x $net]
    }
}
set faults 0
set block_pins 0
set block_columns 0
set least_gap ""
set least_clearance ""
foreach entry $pins {
    lassign $entry iterm net row_y x
    set member [expr {[$iterm getInst] in $members}]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$member} {
        incr block_pins
    }
    if {$x eq ""} {
        puts "trunk_pins: FAIL $name on $net has no column"
        incr faults
        continue
    }
    if {$member} {
        incr block_columns
    }
    foreach strap $trunk_place_straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sy1 >= $row_y + $row_height || $sy2 <= $row_y} continue
        set distance [expr {abs($x - ($sx1 + $sx2) / 2)}]
        if {$member && ($least_clearance eq "" || $distance < $least_clearance)} {
            set least_clearance $distance
        }
        if {$distance < $clearance} {
            puts [format "trunk_pins: FAIL %s column %.3f um from a met4 strap centre" $name [ord::dbu_to_microns $distance]]
            incr faults
        }
    }
    for {set step -$trunk_column_rows} {$step <= $trunk_column_rows} {incr step} {
        set other_y [expr {$row_y + $step * $row_height}]
        if {![info exists by_row($other_y)]} continue
        foreach column $by_row($other_y) {
            lassign $column other_x other_net
            if {$other_net eq $net} continue
            set distance [expr {abs($x - $other_x)}]
            if {$member && ($least_gap eq "" || $distance < $least_gap)} {
                set least_gap $distance
            }
            if {$distance < $gap} {
                puts [format "trunk_pins: FAIL %s column %.3f um from a column of %s" $name [ord::dbu_to_microns $distance] $other_net]
                incr faults
            }
        }
    }
}

# Count the block's columns in each strap pitch of each row
set pitch [ord::microns_to_dbu $strap_pitch]
set most 0
array set windows {}
foreach entry $pins {
    lassign $entry iterm net row_y x
    if {$x eq "" || [$iterm getInst] ni $members} continue
    incr windows($row_y,[expr {$x / $pitch}])
}
foreach key [array names windows] {
    set most [expr {max($most, $windows($key))}]
}

set gates [llength [lmap inst $members { expr {[string match *dlclkp* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
puts "trunk_pins: [llength $pins] trunk pins on [llength $cells] trunk cells of [llength $trunks] trunk nets"
puts "trunk_pins: block $block_pattern, $gates gates and [expr {[llength $members] - $gates}] drivers, $block_pins trunk pins, $block_columns with a column"
if {$block_columns && $least_gap ne "" && $least_clearance ne ""} {
    puts [format "trunk_pins: block at most %d columns in one %.1f um strap pitch of a row, least gap %.3f um to another trunk's column, least clearance %.3f um to a strap centre" \
        $most $strap_pitch [ord::dbu_to_microns $least_gap] [ord::dbu_to_microns $least_clearance]]
}
if {!$gates} {
    puts "trunk_pins: FAIL no clock gate matches $block_pattern"
    incr faults
}
if {$faults} {
    puts "trunk_pins: FAIL $faults faults"
    exit 1
}
puts "trunk_pins: every trunk pin has a column within the rule"
