r14: release 1.0, layout L11
============================

Layout L11 is the first built with the drawn clock trunks. ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit 240735f, with an empty build
folder, built it from the RTL to GDS and ran the whole sign-off (39 minutes, DRC
24 of them, on a machine shared with other runs). ``SIGNOFF PASS``, 28 checks
passed, and the figures went into runs/signoff.csv (commit 77fdaf9). That run
compared no lock, because its clone stood where the locked limits could not be
found. The release run, ``make signoff SIGNOFF_FLAGS=--release`` on commit
77fdaf9 in a clone beside the locked limits, reused the same build (no layout
stage reran, since no flow file changed) and gave ``SIGNOFF PASS`` with the
release bars, 30 checks passed, lock and record among them (44 minutes).
``make handoff`` ran on that commit and build after it and passed. The timing
model check held every model within its tolerance. At ss the worst difference
was 0.076 ns pessimistic (hold at ``desc_tready``), and the unaged slow model
failed it, first at ``desc_tvalid``, optimistic by 0.511 ns.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - report line or figure
   * - slack
     - PASS
     - 42 of 42; setup +0.975 ns, hold +0.083 ns, TNS 0 in both modes
   * - clocks, electrical
     - PASS
     - no clock pin over 0.15 ns at tt; 188 listed SRAM pins held to 0.75 ns
   * - power, ir
     - PASS
     - 125.99 mW at tt on the paced workload, SRAMs 67.82 mW (estimate); drop 0.718% on
       VDD, 0.706% on VSS
   * - drc, lvs, routing, antenna
     - PASS
     - 0 DRC markers, LVS clean, 0 router violations
   * - rtl, equiv, structure, crossings
     - PASS
     - rtl 7 of 7 items with no retimed entry
   * - bench, gatesim, coverage, mutants
     - PASS
     - hop_cycles 4376, latency_cycles 4688 on RTL and netlist
   * - lock, record
     - PASS
     - release run only

Project checks
--------------

``make signoff`` then ran the layout checks on L11. Each also ran on its
seeded fault and rejected it.

=====================  ======  =====================================================
check                  result  figure
=====================  ======  =====================================================
check-floorplan        PASS    macros, pins, scan and taps as planned
power-sources-check    PASS    signoff/bdet.power.toml matches the floorplan
clock-report           PASS    clk insertion 3.340 / 1.800 / 1.243 ns, skew 0.331 /
                               0.175 / 0.125 ns at ss / tt / ff, 10 buffer levels
check-routing          PASS    every signal wire on met1 to met4
trunk-report           FAIL    49 faults on 160 trunk nets (below)
=====================  ======  =====================================================

``ring_clk`` reached its 273 pins in 1.763 ns with 0.250 ns of skew at ss.

The trunk report's totals (excerpt, full report in r14_trunk_report.txt):

.. code-block:: text

   trunk_report: total met1      0.140 um wide       27.6 um  FAIL
   trunk_report: total met2      0.140 um wide        9.3 um  FAIL
   trunk_report: total met3      0.300 um wide       34.3 um  FAIL
   trunk_report: total met4      0.600 um wide    23138.8 um  pass
   trunk_report: total met5      3.200 um wide    21612.9 um  pass
   trunk_report: total met5      1.600 um wide        1.3 um  FAIL
   trunk_report: 160 trunk nets
   trunk_report: 49 failures

The faults lie at pins where no straight via stack fits, mostly in clock-gate
groups whose trunks meet another trunk's met4 over the pin, and on six trunks
that the router routed again after the redraw. signoff/pending lists the five
attempts and their counts.

Figures
-------

=================================  ======================================
figure                             value
=================================  ======================================
synthesized cells, registers       28,227, 7,302
placed cells                       35,233 (fill, decap and taps aside)
cell area                          421,160 um2
die, core (um)                     3282.56 x 1651.04, 3262.32 x 1629.28
wire length                        1,855,500 um
=================================  ======================================
