# Scan chains

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Sort the scan flip-flops by clock
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    # Leave the spare flip-flops out, since a metal-only change must be able to take one without breaking a chain
    if {[is_spare $inst]} continue
    set port [clock_port $inst]
    lassign [$inst getLocation] x y
    switch -- $port {
        clk { lappend core_flops [list $inst $x $y] }
        ring_clk { lappend ring_flops [list $inst $x $y] }
        default { error "[$inst getName] is clocked from '$port', which no chain takes" }
    }
}
puts "scan: [llength $core_flops] flip-flops on clk, [llength $ring_flops] on ring_clk"

# Order flip-flops in columns, snaking north and south, west to east or back
proc snake {flops westward} {
    set width [ord::microns_to_dbu $::scan_column_width]
    set columns {}
    foreach flop $flops {
        dict lappend columns [expr {[lindex $flop 1] / $width}] $flop
    }
    set order {}
    set north 1
    set keys [lsort -integer [dict keys $columns]]
    if {$westward} {
        set keys [lreverse $keys]
    }
    foreach key $keys {
        set column [lsort -integer -index 2 [dict get $columns $key]]
        if {!$north} {
            set column [lreverse $column]
        }
        lappend order {*}$column
        set north [expr {!$north}]
    }
    return $order
}

# Move synchronizer first stages off the end of a chain
proc chain_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![sync_first_stage [lindex $chain $index 0] $::sync_first_stage_patterns]} break
    }
    if {$index < 0} {
        error "a chain holds only synchronizer first stages"
    }
    if {$index != $last} {
        set flop [lindex $chain $index]
        set chain [linsert [lreplace $chain $index $index] end $flop]
        puts "scan: [[lindex $flop 0] getName] ends its chain in place of a synchronizer first stage"
    }
    return $chain
}

# Build the chains
# Each clk chain takes an equal share of the flip-flops, as a band of the core from south to north. It runs east
# through the lower half of its band and back west through the upper half, so that it starts and ends near the
# scan pins on the west edge. The ring chain snakes from the west.
set chains {}
set sorted [lsort -integer -index 2 $core_flops]
set count [llength $sorted]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set band [lrange $sorted [expr {$chain * $count / $scan_core_chains}] [expr {($chain + 1) * $count / $scan_core_chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [snake [lrange $band 0 [expr {$half - 1}]] 0]
    set upper [snake [lrange $band $half end] 1]
    lappend chains $chain [chain_end [concat $lower $upper]]
}
lappend chains $scan_ring_chain [chain_end [snake $ring_flops 0]]

# Return the net on an output pin, made if the pin drives nothing
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "scan_[[$iterm getInst] getId]_q"
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Connect each chain from its scan_in port to its scan_out port
foreach {chain flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan ports for chain $chain"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        [$inst findITerm SCE] connect $scan_enable
        set previous [output_net [$inst findITerm Q]]
    }

    # Drop the tie that held scan_out low, then drive it from the last flip-flop
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set cell [$iterm getInst]
            if {![string match *conb* [[$cell getMaster] getName]]} {
                error "[$scan_out getName] is driven by [$cell getName], not by a tie"
            }
            odb::dbInst_destroy $cell
        }
        $scan_out disconnect
        odb::dbNet_destroy $tied
    }
    $scan_out connect $previous
    puts "scan: chain $chain has [llength $flops] flip-flops, last [[lindex $flops end 0] getName]"
}
