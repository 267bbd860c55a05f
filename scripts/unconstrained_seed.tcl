# Unconstrained endpoint check on a seeded fault

source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/checks.tcl
source flow/kit.tcl

read_db $build_dir/place.odb
read_constraints $constraints $build_dir/bad/unconstrained_constraints.log
set block [ord::get_db_block]

# Check the placed design as it is, spare flip-flops included
set spares 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        incr spares
    }
}
if {!$spares} {
    error "unconstrained_seed: no spare flip-flop in $build_dir/place.odb"
}
check_constrained
puts "unconstrained_seed: the placed design passes with $spares spare flip-flops"

# Cut the clock of one functional flip-flop, which leaves its data pin untimed
set victim ""
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match ${spare_prefix}* [$inst getName]]} continue
    set victim $inst
    break
}
[$victim findITerm CLK] disconnect
puts "unconstrained_seed: clock pin of [$victim getName] left open"
if {![catch check_constrained message]} {
    error "unconstrained_seed: the check passed a flip-flop without a clock"
}
puts "unconstrained_seed: the check fails as it must: $message"
