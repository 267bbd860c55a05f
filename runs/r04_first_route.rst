r04: first clock tree, routing and partial sign-off
====================================================

The first pass from placement to GDS used the placement of r03. Every stage took
under a minute on 8 threads (tree 45 s, global route 17 s, detailed route 12 to
40 s, fill 15 s, GDS merge 7 s).

Clock tree
----------

All 33 clock nets in one tree call gave 2.93 ns of skew at the slow corner
(``u_core_regs.carrier_enable`` at 6.05 ns) and 13 levels, because the builder
does not balance gated branches that it is given as separate nets. The 31 gated
trees are now built first and the root trees after, so the roots see the gates'
insertion. Skew at the slow corner came to 0.30 to 0.37 ns at the tree stage.

Routing
-------

Global route had no overflow (tightest edges at 98%). The trunk report found
the clk trunk running 644 um on met1, because the router did not keep the
generic clock layer setting. The global-route hook now holds the trunks to met4
and met5, the SRAM leaf nets to met3 and met4, and every other net to met1 to
met4. Antenna repair after global route left no violation, and detailed routing
finished with 0 violations.

Partial sign-off
----------------

The first partial run failed electrical on 144 SRAM pins (0.263 ns against the
kit's 0.04 ns at ``u_fft.u_dly64.u_sram/addr1[6]``) and on 14 ports without a
buffer, and clocks on the SRAM capture flops' slew. The pins were listed as
macro pins with their reason and the ports buffered. The second run:

=================  ======  ==========================================================
check              result  report line
=================  ======  ==========================================================
slack              PASS    42 of 42, setup +1.120 ns, hold +0.073 ns
electrical         PASS    188 listed macro pins held to the constraints' limits
placement, macros  PASS
grid, routing      PASS    0 router violations
antenna            PASS
clocks             FAIL    slew/func at tt 279.17 ps at u_fft.u_dly64.g_port1.port1_capture[31]/CLK,
                           288 of 7,233 pins over 150 ps
power, ir          ERROR   the workload failed on the final netlist of the RTL draft
=================  ======  ==========================================================

Project scripts on the same layout
----------------------------------

========  ================  =================  =====================
corner    clk insertion     clk skew           result
========  ================  =================  =====================
slow      2.889 ns          0.677 ns           skew over 0.6 ns
typical   1.512 ns          0.336 ns           met
fast      1.024 ns          0.222 ns           met
========  ================  =================  =====================

The clk tree has 11 buffer levels against the specification's 7, because the
trees behind the clock gates are 2 to 5 levels deep (one gate's 46 registers
spread over 2.8 mm) and the builder pads the ungated branches to match. The trunk
report found 548 faults: short met1 to met3 landing wires at buffer pins and
single-width met4 and met5 segments. 16 signal nets still ran on met5. The
typical slew at the SRAM capture flops comes from one leaf driving both clock
pins of a dual-port macro around the macro. These are the open items of the
next clock-tree run.
