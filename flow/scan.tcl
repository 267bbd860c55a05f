# Scan procedures

# Return the scan twin of a flip-flop master, or NULL for any other master
proc scan_twin {master} {
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
        return NULL
    }
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "[$master getName] has no scan twin"
    }
    return $twin
}

# Return the clock port behind a flip-flop, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set clock_input [$cell findITerm CLK]
        if {$clock_input eq "NULL"} {
            set clock_input [$cell findITerm A]
        }
        if {$clock_input eq "NULL"} {
            return ""
        }
        set net [$clock_input getNet]
    }
    return ""
}

# Return 1 if a flip-flop is the first stage of a synchronizer: its name matches a wrapper's first stage, or its
# data comes, through buffers, from a flip-flop on another clock or from a tie cell, as in a reset synchronizer
proc sync_first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    set clock [clock_port $inst]
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match *conb* $master]} {
            return 1
        }
        if {[$cell findITerm CLK] ne "NULL"} {
            return [expr {[clock_port $cell] ne $clock}]
        }
        if {![regexp {__(buf|clkbuf|inv|clkinv)_} $master]} {
            return 0
        }
        set net [[$cell findITerm A] getNet]
    }
    return 0
}
