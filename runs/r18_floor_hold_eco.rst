r18: floor hold as a metal-only change, layout L18
==================================================

Release 1.4 holds a carrier's floor over detected hops (Floor hold, in the
specification). It is a functional change made in metal only on release 1.3's
routed layout L17, with the spare cells that release 1.3 put in the base layers.
The RTL, model and testbench changes are patches in eco/ that make applies to a
copy in build/eco/src, and the change itself is a stage on L17's routed database
(flow/floor_hold.tcl, ``make eco-layout``). The changed layout is L18, signed off
as ``bdet_eco1``. Release 1.3's sources, scripts and layout stay as they are, and
``make`` still rebuilds L17 (final.def SHA-256 36bf26ba).

Model first
-----------

The patched reference model was measured beside release 1.3's on the same
traffic before any layout change (``make eco-model-test``, 22 passed, 1 listed
miss, about 10 s).

==============================================================  =============  ===============
test                                                            release 1.4    release 1.3
==============================================================  =============  ===============
+3 dB bursts after +12 dB bursts with payload, 100 each, found  1.000          0.070
mean floor at the weak bursts (noise M 56.7)                    55.0           144.4
largest delay and Doppler error of the weak bursts              0.329, 0.194   (not found)
windows without a burst that give a descriptor (203)            13             0
10 dB noise step at PEAK_MEAN 40                                no descriptor  no descriptor
noise step with bursts at PEAK_MEAN 8 and 31, 90 hops           equal to 1.3   (the reference)
SPAN 1 at +3 dB and SPAN 2 at +6 dB, found                      1.000, 1.000   1.000, 0.960
==============================================================  =============  ===============

The pass bound (95% of the weak bursts) is met. The false descriptors beside
strong bursts are a new weakness (design review row 37): with the floor held at
the noise, the head of a +12 dB preamble in the newer half of the window before
it, and that burst's payload window, pass both tests. The test stays in as a
listed miss, and the specification lists the limit.

Testbench
---------

Five cases join four of the bench's twelve runs: floor_hold, floor_hold_seam,
noise_step, held_clear and held_seam (tests/cases/README.rst in the patched
copy). Run once with the patched bench and cases against release 1.3:

* release 1.3's RTL: floor_hold fails (``descriptor 10 differs``) and
  floor_hold_seam fails (``descriptor 4 differs``, expected edges 00 and delay
  fraction -5/64 from the kept magnitude, got edges 01 and 0/64); noise_step,
  held_clear and held_seam pass, as they must, since they equal release 1.3.
* release 1.3's synthesized netlist and L17's routed netlist (sign-off gate
  simulation, four starts each): the same two cases fail from every start.

On the patched RTL every run passes; coverage is 99.89% of lines and 99.77% of
branches, and the mutant bars pass (28 of 30, 19 of 20 in control logic). No
mutant of the default draw falls in the changed logic, so nine hand-made faults
of the hold and the seam code were run on the new cases, and each fails them;
with another draw (``--seed 2``) a survivor in the repeat test got the held_seam
case of carrier 3.

The change
----------

The stage finds the registers by name, takes free spares within 200 um of every
pin that each joins, wires them, and routes only the nets whose pins change, on
met1 to met3, with every other signal net marked special for the route. It used
12 spares of 4 groups:

================  =====  ========  ====================================================  =============
spare             group  function  role                                                  farthest pin
================  =====  ========  ====================================================  =============
spare_g018_buf0   g018   buf       copy of the detect register's output                  97.3 um
spare_g012_oai0   g012   o21ai     PEAK_MEAN bits 5 and 6 with the floor valid bit       142.7 um
spare_g012_nor1   g012   inv       (nor2 with B tied low)                                21.5 um
spare_g012_aoi0   g012   a21oi     PEAK_MEAN bit 7, floor valid and the PEAK_MEAN term   122.7 um
spare_g012_nor0   g012   inv       (nor2 with B tied low)                                195.3 um
spare_g019_oai0   g019   o21ai     seam state not NONE, with the valid term              159.0 um
spare_g019_nor0   g019   inv       (nor2 with B tied low)                                103.8 um
spare_g018_aoi0   g018   a21oi     hold term, floor_hold_n                               195.3 um
spare_g012_inv1   g012   inv       the floor-load enables' shared term, inverted         108.5 um
spare_g011_nand1  g011   nand2     the shared term OR the hold term, to the eight gates  144.1 um
spare_g018_xor0   g018   xor2      seam code bit 0                                       65.9 um
spare_g019_xor0   g019   xor2      seam code bit 1                                       97.3 um
================  =====  ========  ====================================================  =============

The group map of L18 (``make eco-spare-map``) lists these 12 as used and finds
every other spare on its ties with its output open.

The first attempt failed sign-off's electrical check at ss_100C_1v60. One AOI
drove the hold term into eight gates in four groups (1.076 ns of transition), the
detect register carried three gate inputs 50 to 80 um away (1.060 ns), and spares
100 to 199 um from the drive-1 enable gates loaded them (up to 1.007 ns), against
0.75 ns. Each carrier's enable is a nor2_1 of its carrier decode and one term that
loads only these eight gates, so the second attempt moves each gate's input from
that term to the term OR the hold term (one nand2 and one inverter), and a buffer
takes the detect register's new loads. A net of the first attempt also came
0.455 um from the trunk clknet_leaf_3_clk_spine1_out on met4, and the trunk report
failed it, so the change's nets are held to met1 to met3.

Rerouted nets
-------------

Sign-off's frozen check of ``bdet_eco1`` starts from L17, keeps the base layers,
pins, pin order, outline and clock tree and every layer from mcon to met5, and
excepts the change's 26 nets; a goal holds nets_rerouted at 26. The run gave
nets_rerouted 26 and cells added, removed, resized and moved 0.

=================================  =====  ===================================================================
kind                               count  nets
=================================  =====  ===================================================================
new nets of the spares' outputs    12     u_refine.floor_hold_* (8), u_refine.floor_load_term_n,
                                          u_refine.floor_load_term_held, u_refine.seam_code_0 and _1
nets whose loads move to a spare   3      _20976_ (the enables' shared term), _22482_ and _22483_ (the old
                                          seam code bits)
register outputs tapped            7      u_refine.detected, floor_valid_now, peak_mean[5] to [7],
                                          seam_now[0] and [1]
tie nets that the spares leave     4      spare_g011_lo, spare_g012_lo, spare_g018_lo, spare_g019_lo
=================================  =====  ===================================================================

The changed masks are mcon, met1, via, met2, via2 and met3, the layers that the
frozen check found changed on those nets. li1 and the base layers, via3, met4,
via4 and met5 are unchanged. Outside the 26 nets the DEF of L18 equals L17's.

Sign-off
--------

``signoff run signoff/bdet_eco1.toml -j 8`` in the working build on commit
fac7b66 passed every check but record, which had no row for ``bdet_eco1`` yet.
The record run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
a49cd6e with an empty build folder (65 min), rebuilt L17 (final.def SHA-256
36bf26ba) and L18 (3ef8294c) and gave::

   SIGNOFF PASS bdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   flow: all layout checks passed
   SIGNOFF PASS bdet_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   flow: all checks of the changed layout passed

and wrote the rows of ``bdet_eco1`` in runs/signoff.csv. Release 1.3's commit
25ebdb8, in a clone of its own, rebuilt L17 with the same SHA-256. The figures
below are those of the record run, and equal those of the working build.

The release run of ``bdet_eco1`` on f0e64f6 (release 1.4), ``signoff run
signoff/bdet_eco1.toml -j 8 --release`` in the record run's clone and build,
took 26 min 42 s and gave::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bdet_eco1: 31 passed; not applicable: rebuilt, levels, faults

with report.json marked as a release, frozen among the checks passed and
signoff/pending empty.

========================================  ==============================  ==============================
figure                                    L17 (release 1.3)               L18 (release 1.4)
========================================  ==============================  ==============================
setup, func, ss / tt / ff                 +0.907 / +4.136 / +4.739 ns     +0.907 / +4.136 / +4.739 ns
setup, shift, ss / tt / ff                +21.262 / +21.559 / +21.614 ns  +21.262 / +21.559 / +21.614 ns
hold, func and shift, ss / tt / ff        +0.061 / +0.058 / +0.024 ns     +0.061 / +0.058 / +0.024 ns
floor-load registers at ss, setup / hold  +8.488 / +1.313 ns              +7.084 / +1.761 ns
seam code registers at ss, setup / hold   +3.292 / +1.039 ns              +2.517 / +1.535 ns
clk insertion, ss / tt / ff               3.044 / 1.646 / 1.141 ns        3.044 / 1.646 / 1.141 ns
clk skew, ss / tt / ff                    0.501 / 0.270 / 0.184 ns        0.501 / 0.270 / 0.184 ns
IR drop, worst rail                       0.716 %                         0.716 %
power                                     126.13 mW                       126.13 mW
placed cells, cell area                   37,633, 444,051 um2             37,633, 444,051 um2
synthesized cells                         28,227                          28,170
wire length                               1,878,285 um                    1,879,851 um
trunk report                              157 nets, 0 faults              157 nets, 0 faults
========================================  ==============================  ==============================

Setup at tt moved by 0.0001 ns (+4.136038 to +4.135916). The changed paths'
slack comes from ``make change-paths`` with each layout's own sign-off
parasitics; at tt the floor-load registers read +9.713 / +0.887 ns and at ff
+10.669 / +0.529 ns, and the seam code registers +7.683 / +0.777 ns and +9.626 /
+0.482 ns. The synthesized cells are those of each configuration's synthesis
netlist (release 1.3's RTL, and the patched RTL synthesized again). The clock figures are the project's clock report
(``make eco-clock-report``); its trunk report, routing check and frozen-table
check passed on L18 too.

Equivalence: sign-off's equiv check proves L18's netlist equal to the patched
RTL synthesized again (build/eco/synth/bdet.v), and its rtl check compares it
with the patched RTL. ``make eco-equivalence`` (the equivalence checker, in CI)
proves the changed netlist equal to the patched RTL, with scan_en at 0.

Hand-off
--------

``make eco-handoff`` wrote the views of L18 into build/eco/handoff, and its
timing-model check passed on all six models (worst difference 0.077 ns
pessimistic, hold at ``desc_tready`` at the slow corner, as in release 1.3). Against release 1.3's views (``make handoff``
from L17 in the same build): the abstract's SIZE, its pin names and the shapes
and antenna figures of all 149 pins are unchanged, and so is bdet_pins.csv. The
abstract's obstructions, the GDS, the netlist, the SPEF and the timing models
change with the wiring, and each constraints view differs only in the register
named as the reference pin of the port budgets.

Not run or open
---------------

* The 13 false descriptors beside strong bursts (row 37) are not mended; no
  PEAK_MEAN other than 40 was tried against them.
* A burst whose payload lasts past the hop after its detection still raises the
  floor; held_seam's carrier 2 shows it, and no figure was measured for it.
* The three survivors of the default mutant draw are in release 1.3's logic, as
  in release 1.3's run.
* The stage picks the nearest spare by the farthest pin it joins; it was run on
  L17 alone.
