# Flow checks

# Read the constraints, and stop at any warning, such as a name that matches nothing
proc read_constraints {sdc log_file} {
    # Leave the test pins free, so that the shift paths and the scan enable tree are repaired too
    set ::test_pins_free 1
    log_begin $log_file
    set failed [catch {read_sdc $sdc} message]
    log_end
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    set warnings [regexp -all -inline -line {^.*WARNING.*$} $text]
    if {[llength $warnings]} {
        error "reading $sdc gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    puts "checks: read $sdc without warnings"
}

# Stop on an endpoint that no constraint times
proc check_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints]} {
        error "unconstrained endpoints, listed above"
    }
    puts "checks: every endpoint is constrained"
}

# Stop on a supply pin of any instance that is not on its net
proc check_supplies {power_net ground_net} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                if {$open < 10} {
                    puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                }
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not on their nets"
    }
    puts "checks: every supply pin is on its net"
}

# Stop on a macro outside the core, off the placement grid, over another or too close to it
proc check_macros {spacing} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    set gap [ord::microns_to_dbu $spacing]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "checks: $name is not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "checks: $name lies outside the core"
            incr faults
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            puts "checks: $name is off the placement grid"
            incr faults
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
            set near [$other getBBox]
            set dx [expr {max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax])}]
            set dy [expr {max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax])}]
            if {max($dx, $dy) < $gap} {
                puts "checks: $name and [$other getName] are [ord::dbu_to_microns [expr {max($dx, $dy)}]] um apart"
                incr faults
            }
        }
    }
    if {$faults} {
        error "$faults faults in the macro placement"
    }
    puts "checks: [llength $macros] macros are legal"
}
