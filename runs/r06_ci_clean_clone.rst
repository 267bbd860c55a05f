r06: CI on a clean clone
========================

``.ci/run`` ran on a fresh clone of commit f220640 with an empty build folder
and no HOME. All eight steps passed in 3 min 10 s:

===================  ======  =======================================================
step                 time    result
===================  ======  =======================================================
model-test           5 s     17 passed, 0 failed
bench                28 s    lock, design and bench PASS, hop_cycles 4375, latency_cycles 4687
grade-check          8 s     constraints/grade.sdc matches the kit
place                20 s    27,999 cells, 7,233 registers, core 3259.56 x 1629.28 um,
                             47.0% with taps, WNS +0.34 ns, TNS 0 (ideal clocks)
check-floorplan      <1 min  all checks passed
check-floorplan-bad  <1 min  the turned macro is rejected
equivalence          12 s    EQUIVALENT, scan_en at 0
early                100 s   lock, constrained, sdc, exceptions, placement PASS
===================  ======  =======================================================

Scan stitching gave eight chains of 870 flip-flops on clk and one of 273 on
ring_clk. One chain would have ended on a synchronizer's first stage, so
``u_link_reset_core.second_stage`` ends it instead.

The equivalence check lets the RTL's x take any value, because the reference
writer reports x constants in ``bdet``. There are three, the unused default
inputs of the parallel multiplexers that it builds for if and case chains. Two
were read (``entry_valid`` in ``bdet_core_regs`` and the neighbour read index in
``bdet_refine``): in both an enclosing multiplexer holds the register whenever no
arm is taken, so the x cannot reach the register. The third was not read.
