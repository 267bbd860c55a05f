r21: link reset change on L19e, layout L21
==========================================

Layout L20, the link reset change of run r20 laid out anew, failed two sign-off
checks that L19e had passed (electrical and clocks) and left more faults in two
listed misses (8 router violations on the drawn trunks against 2, and 19 cells
out of the spare groups' reach against 2). This record covers the change wired
into L19e's routed database as an ECO stage, layout L21, and its sign-off.
Release 1.4 stays the release, and release 2.0 is not signed off.

Base layout
-----------

The flow now builds L19e from the design before the change: ``flow.mk`` takes
the RTL and constraints of commit da71e79 from git into build/base/src (each
constraint file there sources its neighbours from that folder), synthesizes
them into build/base/synth, and runs the stages from floorplan to finish on
them. The finish stage writes finish.odb, .def and .v. On the working build of
commit 5a2be08 its DEF is L19e's (SHA-256 578cd93f, as in run r19) and so is
the tree stage's (cts.def 57e06f14), with the flow fixes of r20 (commits
5617712 and f5b72a2) in place: neither changes this layout.

The change stage
----------------

``flow/link_reset.tcl`` (settings in flow/settings/change.tcl) reads
finish.odb with the design's own constraints and makes the RTL change of commit
ed6fbec in the netlist:

* The two flip-flops of each link reset synchronizer move from the shared clear
  (``rst_n & ring_rst_n | scan_mode``, an a21o) to the clear net of their own
  domain's reset synchronizer, which is that port reset or ``scan_mode``
  (``_24570_`` for clk, ``_24550_`` for ring_clk). The a21o stays, its output
  unloaded.
* Each first stage takes the other port reset in place of its tie-high, from
  the net on which that reset enters its own synchronizer's clear gate
  (``net23984`` for ``ring_rst_n``, ``net5861`` for ``rst_n``), through a chain
  of dlygate4sd3_1 cells beside it: 4 on clk's side and 2 on ring_clk's. The
  constraints time that input with no external delay, so its hold check needs
  the path to outlast the clock's insertion at every corner.
* A nor2b on each of the ring node's action registers gives the action
  qualified by the link reset (``!link_reset & acting``) to the loads that the
  RTL change moved: 4 loads of ``acting_read`` and 2 of ``acting_write``. The
  gate that computes each register's own next state, which the link reset
  already clears, and the scan data pin of the next flip-flop keep the register
  itself.

Fill within 12 um of each new cell's aim is taken out (155 cells), every other
cell is locked while the 8 new cells are placed, and fill is laid again (152
cells). The 17 changed nets are routed alone on met1 to met3, with every other
signal net held as a special net. The stage took 14 s. Its log::

   change: 1 router violations on the base layout
   change: u_link_reset_core.first_stage takes ring_rst_n from net23984 through 4 delay cells
   change: u_link_reset_ring.first_stage takes rst_n from net5861 through 2 delay cells
   change: u_ring.acting_read reaches 4 loads through link_reset_read_gate
   change: u_ring.acting_write reaches 2 loads through link_reset_write_gate
   change: 155 fill cells taken out round 8 new cells
   change: routed 17 nets again, 40946 signal nets held
   change: 1 router violations left, 1 on the base layout
   change: 0 antenna violations
   timing: extracted                  slow     setup WNS   0.939 TNS     0.000  hold WNS   0.254 TNS     0.000
   timing: extracted                  typical  setup WNS   4.000 TNS     0.000  hold WNS   0.156 TNS     0.000
   timing: extracted                  fast     setup WNS   4.693 TNS     0.000  hold WNS   0.102 TNS     0.000

The one router violation is the base layout's (a LoosePatch on
``clknet_leaf_24_clk_spine1_out`` at 1686.17, 1268.24 um, left by the trunk
ECO stage of L19e); the stage fails on more than the base has, on any antenna
violation and on a negative hold slack. Hold on the new input paths, from the
stage's own extraction:

==================================  ============  ============  ============
path (min)                          ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
==================================  ============  ============  ============
ring_rst_n to the core first stage  +1.202 ns     +0.453 ns     +0.260 ns
rst_n to the ring first stage       +1.454 ns     +0.700 ns     +0.451 ns
==================================  ============  ============  ============

A first trial with 6 and 3 delay cells gave +0.979 and +0.807 ns at ff; a
dlygate4sd3_1 gives about 0.36 ns there, where clk reaches the core's first
stage 1.29 ns after its port, so the chains were cut to 4 and 2. With them the
port reset reaches the first stage 4.312 ns (ss), 2.234 ns (tt) and 1.551 ns
(ff) after the ``ring_rst_n`` pin, and 2.737, 1.433 and 0.983 ns after the
``rst_n`` pin.

The stage writes final.odb, .def and .v (final.def SHA-256 00a83675) and the
change's frozen table, which ``make frozen-change`` copies to
signoff/bdet.frozen.toml: start finish.def; keep ports, clock tree, placement,
pins, pin order and outline; every layer from mcon to met5 unchanged but the
17 nets. The trunk ECO's group moved to signoff/trunk_eco.frozen.toml, which
``make frozen-group-check`` still compares with the trunk ECO stage's.

``make change-equivalence`` proves the final netlist equal to the RTL through
the design's own synthesis (build/synth/bdet.v, 29,446 cells)::

   eqcheck: PASS, the netlist equals the RTL with scan_en at 0

Sign-off
--------

The first whole run (``signoff run signoff/bdet.toml -j 8 --out
build/signoff-l21``, 30 min) failed the frozen check on one item, "155
frozen.except names that match no change": the first table listed the fill
taken out, which the placement item does not count. The table now lists the
changed nets alone (commit 836464f), and the layout is the same.

The second whole run, the same command on 836464f (32 min; the bench's runs
took 60 s in all, against the 40 s that sign-off asks for, on a machine that
CI shared)::

   PASS  electrical   19 of 19 items passed, 260 s
   PASS  slack        42 of 42 items passed, 271 s
   PASS  frozen       17 of 17 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  clocks       16 of 16 items passed, 544 s
   PASS  constrained  19 of 19 items passed, 544 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  gatesim      24 of 24 items passed, 564 s
   PASS  rtl          7 of 7 items passed, 819 s
   PASS  mutants      2 of 2 items passed, 903 s
   PASS  lvs          11 of 11 items passed, 1039 s
   PASS  drc          3 of 3 items passed, 1915 s
   FAIL  record       12 of 17 items passed, 0 s
           fail cell_area_um2: 4.7722e+05, recorded as 4.4405e+05 (within 8.88e+03)
           fail exceptions: 18, recorded as 20 (within 0.02)
           fail power_mw: 106.62, recorded as 126.13 (within 2.52)
           fail synth_cells: 29446, recorded as 28227 (within 565)
           fail wire_length_um: 2.6465e+06, recorded as 1.8783e+06 (within 3.76e+04)
   figures: ... cell_area_um2=4.7722e+05 wire_length_um=2.6465e+06 power_mw=106.62 period_ns=12.5 setup_slack_ns=0.93738 hold_slack_ns=0.070997
   SIGNOFF FAIL bdet (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but the record of release 1.4 passes, with the goals, as on L19e.
The record's exceptions figure is the constraints' count after the change,
which dropped the two port resets' hold false paths. The mutant survivors are
r20's.

Against L19e and L20:

===============================================  ==============  ==============  ==============
figure                                           L19e (r19)      L20 (r20)       L21
===============================================  ==============  ==============  ==============
sign-off electrical                              passes          63 pins over    passes
sign-off clocks                                  passes          9 pins over     passes
setup slack at ss                                +0.937 ns       +0.086 ns       +0.937 ns
hold slack (ff)                                  +0.071 ns       +0.064 ns       +0.071 ns
power on the workload at tt                      106.62 mW       106.54 mW       106.62 mW
cell area                                        4.7714e+05 um2  4.8634e+05 um2  4.7722e+05 um2
insertion and skew at ss (project clock report)  4.362, 0.885    3.838, 0.445    4.362, 0.884
router violations on the drawn trunks            2               8               2
spare-map-routed, cells out of reach             2 (238.8 um)    19 (401.8 um)   2 (238.8 um)
===============================================  ==============  ==============  ==============

Sign-off's clock figures on L21 are clock_latency_ns 3.60 and clock_skew_ns
0.82, as on L19e.

Layout checks
-------------

``make layout-checks`` on L21 fails the checks that failed on L19e, with the
same figures: clock-report-placed (the placed tree, 4.280 ns and 0.563 ns at
ss), clock-report (4.362 ns of insertion and 0.884 ns of skew at ss),
spare-map-routed (the tree buffer clkbuf_7_32__f 238.8 um from spare_g077, 2
cells out of reach), trunk-drawn-check (2 router violations on the drawn
trunks) and trunk-drawn-faults-bad, whose seed needs a count of 0. The new
frozen-change-check and its seed frozen-change-bad pass, and so do the trunk
report, check-routing and the rest.

CI
--

``.ci/run`` on a clean clone of 5a2be08 with an empty HOME gave 27 passed, 0
failed, with 959 s in its steps while a sign-off run shared the machine, and on
a clean clone of 836464f, after the frozen table's fix, 27 passed, 0 failed
again. Both rebuilt the same finish.def (578cd93f) and final.def (00a83675).

What is open
------------

* Release 2.0 is not signed off: clock insertion (4.362 ns) and skew
  (0.884 ns) at ss against 3.5 and 0.6 ns, the drawn trunks' 2 router
  violations and the spare reach of 2 cells, all as on L19e (design review
  rows 46, 50 and 52).
* The change stage is written for this change on this base: it finds its nets
  by the registers' names and the structure round them, and stops when they
  are not as it expects. A new base layout needs the RTL change laid out anew
  or the stage reviewed.
