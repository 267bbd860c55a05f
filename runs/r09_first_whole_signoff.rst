r09: first whole sign-off run
=============================

``make signoff`` built the layout of the RTL of commit f220640 to GDS, with the
clock-tree and routing scripts as they stood after d5b4ed3 plus the changes
described here, and ran the whole sign-off on it (32 minutes on 8 cores, DRC 13
of them). The clock tree of this layout had been rebuilt for the level limit,
with leaves of at most 32 sinks within 150 um, the clock gates' leaves split
alike, and the upper levels split by area. It met the 7 levels but gave a
slow-corner skew of 1.47 ns and an insertion of 4.68 ns, where r04 had 0.68 and
2.89 with 11 levels. The upper nets carry 0.2 to 0.5 pF of double-width met4
and met5, which a clkbuf_16 at the aged slow corner drives in 0.6 to 1.0 ns.

Verdict: ``SIGNOFF FAIL``, 23 checks passed and 7 failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - report line
     - cause and fix
   * - slack
     - PASS
     - 42 of 42; setup +0.507 ns (func, ss), hold +0.056 ns (func, ff)
     -  
   * - ir
     - PASS
     - 0.67% (12.1 mV) at 119.5 mW, fed at the met5 strap ends
     -  
   * - lvs
     - PASS
     - 11 of 11
     -  
   * - gatesim
     - PASS
     - 24 of 24 (every bench run on both netlists, random starts)
     -  
   * - power
     - PASS
     - 119.48 mW, of which the SRAMs 67.8 mW
     -  
   * - rtl
     - FAIL
     - 817 of 7104 registers' next states differ (u_desc_out.head[0] ...)
     - The layout is older than the RTL of c857364 and must be rebuilt.
   * - structure
     - FAIL
     - 8 unread inputs: hop_tdata[12] to [15], [28] to [31]
     - The specification ignores these bits. They are now listed.
   * - crossings
     - FAIL
     - 170 crossings with no entry (FIFO pointers and words)
     - The crossings are now listed, and structure and crossings then pass.
   * - electrical
     - FAIL
     - 14 pins over 0.75 ns at ss, worst gate_leaf7838/A 1.181 ns; port_buffers: hop_tvalid, ring_rst_n, rst_n
     - The clock gates were left at sdlclkp_1, and repair removed the port buffers.
   * - clocks
     - FAIL
     - slew at tt 210.81 ps at u_feeder.u_hist0.port0_capture[31]/CLK, 288 of 7233 pins over 150 ps
     - SRAM port leaves, described below
   * - drc
     - FAIL
     - rule/npc.2: 5 markers, first at (1610.54, 262.61)
     - An and2_0 abuts o32ai_1, buf_1 and o21ai_0 cells.
   * - record
     - ERROR
     - runs/signoff.csv has no row for bdet
     - needs a recorded run

The other passing checks were lock, design, size, bench, equiv, antenna,
coverage, parasitics, grid, corners, constrained, exceptions, sdc, placement,
macros, routing (0 router violations), mutants and goals.

SRAM port leaves
----------------

Each SRAM port's clock pin and its 32 capture flip-flops hang on one leaf, as
the specification then asked. A leaf net carries 0.19 to 0.20 pF at the
typical corner (32 flip-flops at 1.78 fF, the macro's clock pin at 6.9 fF, and
0.07 to 0.13 pF of wire along 390 um of dout pins), and a clkbuf_16 gives about
1 ps of edge for each fF, so the net would have to stay under about 0.14 pF to meet 150 ps.
One leaf for both ports of a dual-port macro gave 279 ps (r04), one leaf per
port 211 ps. The capture flip-flops must stay at their dout pins because of
the 28 fF limit there, so the wire cannot shrink much further.

Project scripts
---------------

=====================  ======  ===============================================
script                 result  figure
=====================  ======  ===============================================
check-floorplan        PASS
clock-report           FAIL    skew 1.58 ns (ss) and 0.78 ns (tt); insertion 6.01 ns (ss)
trunk-report           FAIL    239 faults: routed wire on met1 to met3 on trunk nets,
                               single-width tapers near pins
check-routing          FAIL    19 signal nets with wire on met5
=====================  ======  ===============================================

The project's clock report and sign-off differ on the same layout (skew 1.58
against 1.47 ns, insertion 6.01 against 4.68 ns at the slow corner). The
difference has not been explained yet. Each bad-input target
was run: trunk-report-bad and check-routing-bad fail on their seeded faults, and
clock-report-bad fails by a crash of the parasitics reader rather than on its
fault, which is open.
