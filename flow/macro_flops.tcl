# SRAM port flip-flops

# Return the flip-flop that an SRAM pin reaches through buffers and inverters, or NULL
# An input pin is followed back to the flip-flop that launches it, a read data pin forward to the one that
# captures it.
proc port_flop {iterm} {
    set net [$iterm getNet]
    set input [$iterm isInputSignal]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next NULL
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set cell [$other getInst]
            set master [$cell getMaster]
            if {$input && [$other isOutputSignal] || !$input && [$other isInputSignal]} {
                if {[$cell findITerm CLK] ne "NULL" && [[$other getMTerm] getName] in {Q D}} {
                    return $cell
                }
                if {[regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [$master getName]]} {
                    foreach term [$cell getITerms] {
                        if {($input && [$term isInputSignal]) || (!$input && [$term isOutputSignal])} {
                            set next [$term getNet]
                        }
                    }
                }
            }
        }
        set net $next
    }
    return NULL
}

# Place each SRAM's launch and capture flip-flops in rows beside the pins they serve, and hold them there
# through global placement
# The macros' read data has half a cycle and may drive only 28 fF, and their inputs are launched beside the
# pins. Flip-flops at one edge are stacked in up to port_flop_rows rows outside it, each at its pin.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [ord::microns_to_dbu $port_flop_gap]
set held {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set counts {west 0 east 0 south 0 north 0}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
        if {[regexp {^clk} [[$iterm getMTerm] getName]]} continue
        set flop [port_flop $iterm]
        if {$flop eq "NULL" || [dict exists $held $flop]} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width [[$flop getMaster] getWidth]
        set height [[$flop getMaster] getHeight]
        set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        set stack [expr {[dict get $counts $side] % $port_flop_rows}]
        dict incr counts $side
        switch -- $side {
            west { set location [list [expr {[$box xMin] - $gap - ($stack + 1) * $width}] [expr {$y - $height / 2}]] }
            east { set location [list [expr {[$box xMax] + $gap + $stack * $width}] [expr {$y - $height / 2}]] }
            south { set location [list [expr {$x - $width / 2}] [expr {[$box yMin] - $gap - ($stack + 1) * $row_height}]] }
            north { set location [list [expr {$x - $width / 2}] [expr {[$box yMax] + $gap + $stack * $row_height}]] }
        }
        $flop setLocation {*}$location
        $flop setPlacementStatus FIRM
        dict set held $flop 1
    }
    puts "place: [$macro getName] port flip-flops west, east, south, north: [join [dict values $counts] {, }]"
}
puts "place: [dict size $held] SRAM port flip-flops held beside their pins"
