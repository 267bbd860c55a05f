# Port buffers

# Return the ports whose net reaches more than one buffer or inverter, or any other cell
proc unbuffered_ports {direction} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne $direction} continue
        if {[$bterm getName] in {clk ring_clk}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
        if {[llength $iterms] == 1 && [string match *conb* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
        lappend found $bterm
    }
    return $found
}

# Return the buffers or inverters that already stand alone on a port
proc port_buffers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            lappend found [sta::db_to_sta_inst [[lindex $iterms 0] getInst]]
        }
    }
    return $found
}

# Put a buffer of its own at the pin of every such port that meets logic, and return every port's buffer
proc buffer_ports_alone {cell} {
    set core [[ord::get_db_block] getCoreArea]
    set buffers {}
    foreach direction {INPUT OUTPUT} {
        foreach bterm [unbuffered_ports $direction] {
            if {[llength [[$bterm getNet] getITerms]] == 0} continue
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
            set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            set port [$bterm getName]
            if {$direction eq "INPUT"} {
                lappend buffers [insert_buffer -net $port -buffer_cell $cell -location $location -buffer_name port_in -net_name port_in]
            } else {
                lappend buffers [insert_buffer -load_pins [get_ports $port] -buffer_cell $cell -location $location -buffer_name port_out -net_name port_out]
            }
        }
    }
    puts "cts: [llength $buffers] ports buffered at their pins"
    return [port_buffers]
}
