r11: whole sign-off of layout L7
================================

``signoff run signoff/bdet.toml -j 8 --record`` on layout L7, built by ``make``
from the frozen RTL with the flow of commit 4209505 (28 minutes, DRC most of
it). The verdict was ``SIGNOFF FAIL``. 27 checks passed, clocks stayed open on
its pending rows and rtl failed. The figures went into runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - report line or figure
   * - slack
     - PASS
     - 42 of 42; setup +0.919 ns (func, ss), hold +0.077 ns (ff), TNS 0 in both modes
   * - electrical
     - PASS
     - 188 listed SRAM pins held to the constraints' 0.75 ns
   * - clocks
     - OPEN
     - slew at tt 212.18 ps at u_feeder.u_hist0.port0_capture[31]/CLK, 256 of 7302
       pins over 150 ps (pending); skew 0.725 ns and mean insertion 4.44 ns as
       sign-off measures them
   * - ir, power
     - PASS
     - 0.673% (12.1 mV) at 120.06 mW, of which the SRAMs 67.8 mW (an estimate)
   * - drc, lvs, routing, antenna
     - PASS
     - 0 DRC markers, LVS clean, 0 router violations
   * - gatesim, bench, coverage, mutants
     - PASS
     - 24 of 24, lines 99.9%, branches 99.8%, mutants 28 of 30 and 18 of 20
   * - equiv, structure, crossings
     - PASS
     -
   * - rtl
     - FAIL
     - 412 of 7262 registers' next states differ, first u_fft.line[3].u_delay.line[0][0];
       12 registers of the first butterfly stage have no partner in the netlist

The rtl check pairs registers by name. The failure was put down at the time to
synthesis joining registers of the first butterfly stage that are equal or
complementary from reset on, so that 12 of them had no partner and every
register they feed was compared against the wrong state. CI runs the
equivalence checker on the placed netlist against the RTL, and sign-off's equiv
check passed on the final netlist against the synthesized one. Listing the
first stage alone as retimed left 469 registers differing in a rerun, so the
whole transform engine (``u_fft.*``) was listed, with that reason. The rerun of
the rtl check alone then passed, with 769 of 22,627 compare points resting on
20,000 random cycles (the multipliers' partial-product registers), as the check
notes.

That diagnosis was later found to be wrong. Synthesis had joined no registers.
The rtl check numbers a one-bit unpacked array with an ascending range from its
last element, while synthesis names each flop by its declared index, so the
check paired the wrong registers. The RTL of ca51c9c keeps those registers out
of such arrays, the retimed entry was removed, and in run r12 the rtl check
passed with no retimed entry.

=================================  ==============================
figure                             value
=================================  ==============================
synthesized cells, registers       28,016, 7,302
placed cells, cell area            35,309, 422,708 um2
die, core (um)                     3282.56 x 1651.04, 3262.32 x 1629.28
utilization                        48.3%
setup WNS func ss / tt / ff (ns)   +0.919 / +4.189 / +4.853
hold WNS func ss / tt / ff (ns)    +0.099 / +0.156 / +0.077
port skew (ns)                     0.227
=================================  ==============================
