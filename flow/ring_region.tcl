# Ring node region

# Keep the ring_clk registers in the west channel beside the ring pins
# Left alone, the placer pulls them east towards the preamble macro, which leaves the ring trunk and the ring
# ports 2.6 mm long. The region spans the ring pins' height, between the west core edge and the middle-row
# macro there, and other cells may share it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pin_low ""
set pin_high ""
foreach bterm [$block getBTerms] {
    if {![string match ring_* [$bterm getName]]} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$pin_low eq "" || $y < $pin_low} { set pin_low $y }
            if {$pin_high eq "" || $y > $pin_high} { set pin_high $y }
        }
    }
}
if {$pin_low eq ""} {
    error "no ring pins"
}
set centre [expr {($pin_low + $pin_high) / 2}]
set half_height [ord::microns_to_dbu [expr {$ring_region_height / 2.0}]]
set east [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] > $centre - $half_height && [$box yMin] < $centre + $half_height && [$box xMin] < $east} {
        set east [$box xMin]
    }
}
set east [expr {$east - [ord::microns_to_dbu $ring_region_gap]}]
set west [$core xMin]
if {$east - $west < [ord::microns_to_dbu $ring_region_least_width]} {
    error "the ring region west of the macros is only [ord::dbu_to_microns [expr {$east - $west}]] um wide"
}
set region [odb::dbRegion_create $block ring_node]
odb::dbBox_create $region $west [expr {$centre - $half_height}] $east [expr {$centre + $half_height}]
set group [odb::dbGroup_create $region ring_node]

# Put every register and clock gate on ring_clk into it
set members 0
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} continue
    if {[clock_port $inst] ne "ring_clk"} continue
    $group addInst $inst
    incr members
}
if {$members == 0} {
    error "no instance is clocked from ring_clk"
}
puts "place: ring region [ord::dbu_to_microns $west] [ord::dbu_to_microns [expr {$centre - $half_height}]] [ord::dbu_to_microns $east] [ord::dbu_to_microns [expr {$centre + $half_height}]] holds $members ring_clk cells"
