r22: clock-path slew of the room leaves, layout L22
===================================================

On layout L21 the constraints' clock-path slew limit (``set_max_transition
-clock_path 0.400``, every corner) was broken at ss_100C_1v60 on two nets of the
``clk`` tree, and neither sign-off's electrical check on this machine nor the
project's clock report showed it: the report held only the clock pins of the
registers and SRAMs. This record covers the report's new clock path item, the
clock room stage that mends those nets on the routed database, layout L22, and
its sign-off. Release 1.4 stays the release, and release 2.0 is not signed off.

The clock path item
-------------------

``scripts/clock_report.tcl`` now walks the clock networks from both clock ports
through buffers, inverters and clock gates, and holds every pin on them (drivers,
buffer and gate inputs and the clock pins) to 0.40 ns at its corner. It stops,
and so fails, where timing finds no net or no slew for a pin of the layout.
``make clock-path-check`` reads that item from the three corners' reports, and
``make clock-path-bad`` weakens the driver of ``clknet_7_42__f_clk_spine1_out``
to a clkbuf_1 (its wire taken out) and requires the item to fail on that net.
Both run in CI.

On L21 (final.def 00a83675) at ss_100C_1v60::

   clock_report: FAIL clock path slew 0.617 ns at room_leaf_g071/A, at most 0.40; 24 of 9002 pins on 812 clock nets over
   clock_report: over 0.617 ns at room_leaf_g071/A on clknet_7_42__f_clk_spine1_out
   ...
   clock_report: over 0.616 ns at clkbuf_7_42__f_clk_spine1_out/X on clknet_7_42__f_clk_spine1_out
   clock_report: over 0.401 ns at room_leaf_g050/A on clknet_7_29__f_clk_spine1_out

All 13 pins of ``clknet_7_42__f_clk_spine1_out`` stand at 0.616 to 0.617 ns,
and 11 of the 12 of ``clknet_7_29__f_clk_spine1_out`` just over 0.40 ns, up to
0.401 ns; tt and ff pass (worst 0.377 and 0.276 ns). Sign-off's own electrical run on L21 (``signoff run
--only electrical``, 19 of 19 items) passes.

Cause: the clock tree stage hangs a clkbuf_16 room leaf beside each spare group
whose nearest leaf pin lies over 60 um away, on the parent of that leaf, after
the tree is built. ``clknet_7_42__f_clk_spine1_out`` carried 3 tree leaves
within 84 x 406 um and 9 room leaves, 5 of them up to 330 um west of that box;
it had 0.31 pF of wire and 0.09 pF of pins, driven by one clkbuf_16. The 3 room
leaves of ``clknet_7_29__f_clk_spine1_out`` lie south-east of the box of its 8
tree leaves, up to 232 um east of it.

The clock room stage
--------------------

``flow/clock_room.tcl`` (settings in flow/settings/clock_room.tcl) runs after
the link reset change stage, which now writes link_reset.odb, .def and .v. The
flow first runs the clock report on link_reset.def at ss_100C_1v60 with
``CLOCK_PATH_OVER``, which lists every pin over the limit with its net and
ends with their count. For each such net the stage:

* takes the room leaves (buffers of the tree whose output drives nothing) that
  lie more than 40 um outside the box of the net's driver and other loads, and
  hangs them on a new clkbuf_16 on the net's own parent net, so that they keep
  their level of the tree; it stops if an over net has no room leaf or none
  that far out;
* places the new driver at the point of the moved leaves' box nearest the
  parent's driver, into room taken from fill, every other cell locked;
* routes the parent, the mended net and the new net alone, every other net
  held, and redraws them as trunks: a via stack on each pin, met4 and met5 at
  the rule's width, joins searched clear of the grid, the macros and the other
  trunks; a cell whose trunk pin has no stack moves to the nearest place,
  within 40 um and 8 rows, where all its trunk pins take one;
* routes again, on met1 to met3 alone, the signal nets that the redrawn trunks
  come too near on met4 and met5 or that the router's check names;
* writes the frozen table of the link reset change and this stage together,
  which ``make frozen-change`` copies to signoff/bdet.frozen.toml.

It fails on any router violation beyond the link reset layout's other than a
loose patch, any antenna violation, and any width or spacing fault of the
redrawn trunks. Its log (final.def SHA-256 d1694fc3, the same on both complete
runs of the stage in this record)::

   room: 24 clock path pins over the limit at ss_100C_1v60, on 2 nets: clknet_7_42__f_clk_spine1_out clknet_7_29__f_clk_spine1_out
   room: 1 router violations on the link reset layout
   room: room_driver0 on clknet_leaf_24_clk_spine1_out drives 5 of the 9 room leaves of clknet_7_42__f_clk_spine1_out (room_leaf_g006, room_leaf_g012, room_leaf_g020, room_leaf_g071, room_leaf_g076), aimed at 1705.9 1429.7
   room: room_driver1 on clknet_leaf_15_clk_spine1_out drives 3 of the 3 room leaves of clknet_7_29__f_clk_spine1_out (room_leaf_g038, room_leaf_g044, room_leaf_g050), aimed at 2297.4 102.3
   room: 84 fill cells taken out round 2 new drivers
   room: routed 6 trunk nets alone, 40959 nets held
   room: redrew 6 trunk nets, 4 pins or parts left
   room: moved clkbuf_7_29__f_clk_spine1_out by 4.14 um across and 2.72 um up
   room: moved room_driver0 by -20.70 um across and 16.32 um up
   room: moved room_driver1 by -0.92 um across and -10.88 um up
   room: redrew 6 trunk nets again, 0 pins or parts left
   room: lifted room_driver0_out, 5 new wires, 0 pins without a stack
   room: 54 signal nets to route again clear of the redrawn trunks
   room: routed 54 signal nets again, 40911 nets held
   room: 2 router violations left, 2 of them loose patches; 1 on the link reset layout, 1 of them loose patches
   room: 0 antenna violations
   room: 0 width faults and 0 spacing faults on the redrawn trunks

The trials that led there, each on the same input:

* Drawing the new net from its pins alone found no clear join through the
  trunks and straps round the first aim (6 pins missed), and redrawing the
  parent and mended nets from their drawn wire failed too: the redraw starts
  from the router's wire. The stage therefore routes the six nets with the
  router first.
* Aiming the new driver at the centre of the moved leaves' box put its input
  where the router found no access point (DRT-0073), so the stage keeps the
  aim nearest the parent's driver.
* Three rows of search did not get the first aim, under a met5 strap, past the
  strap and the trunks beside it; eight rows did.
* One join of ``room_driver0_out`` kept 92 um of the router's wire below met4,
  a width fault; the stage lifts such a net: it drops the wire below met4,
  gives each pin without a stack one, and joins the parts by the search.
* Dropping the notch patches that the router's check found loose opened a
  spacing fault on ``clknet_leaf_24_clk_spine1_out`` where L19e's loose patch
  had stood, so the patches stay.

After the router's runs in the stage's own session, its extracted timing put
the clock at ``u_link_reset_core.first_stage`` at ff_n40C_1v95 at 1.599 ns and
read -0.046 ns of hold there; the clock report's way of timing, in a session of
its own, reads 1.192 to 1.318 ns at that pin on both link_reset.def and L22's
final.def, and none of the changed nets lies on that clock path. The stage
therefore does not time its result, and leaves that to the clock report and to
sign-off's slack check, below.

Slews at ss_100C_1v60 from the clock report's extraction, worst pin of each
net:

=================================  ============  ============
net                                L21           L22
=================================  ============  ============
clknet_7_42__f_clk_spine1_out      0.617 ns      0.336 ns
clknet_7_29__f_clk_spine1_out      0.401 ns      0.272 ns
clknet_leaf_24_clk_spine1_out      0.203 ns      0.308 ns
clknet_leaf_15_clk_spine1_out      0.281 ns      0.290 ns
room_driver0_out                   (none)        0.277 ns
room_driver1_out                   (none)        0.163 ns
gate_driver95_out (unchanged)      0.396 ns      0.396 ns
=================================  ============  ============

Layout checks
-------------

``make layout-checks`` on L22:

* ``clock-path-check`` passes: worst 0.396 ns at ``gate_leaf97/A`` at ss, 0.257 ns
  at tt and 0.195 ns at ff, 0 of 9006 pins on 814 clock nets over.
* ``clock-path-bad`` passes: the weakened driver gives 1.025 ns, 8 pins over.
* ``clock-report`` fails at ss only: insertion 4.180 ns (L21 4.362) and skew
  0.702 ns (L21 0.884); the latest clock pin moved from a register under
  ``clknet_7_42__f_clk_spine1_out`` to ``u_fft.twiddle[3].u_twiddle.tag_index[0][6]``.
  At tt 1.660 to 2.204 ns, skew 0.369 ns; at ff 1.136 to 1.501 ns, skew
  0.245 ns, all within the limits.
* ``clock-report-placed`` fails, on the placed tree that the layout keeps from
  L19e: at ss insertion 4.280 ns and 13 clock path pins over (0.527 ns at
  ``room_leaf_g071/A``); at tt 4 clock pins over 0.15 ns (0.157 ns).
* ``spare-map-routed`` fails as on L21: 2 cells out of reach, the worst
  ``clkbuf_7_32__f_clk_spine1_out`` 238.8 um from spare_g077.
* ``trunk-drawn-check`` (2 router violations on the drawn trunks, L19e's) and
  ``trunk-drawn-faults-bad`` (its seed needs a count of 0) fail as on L21.
* The trunk report passes: 341 trunk nets, every shape at twice the layer
  spacing, every wire on met4 and met5 at double width with only pin access
  vias below. check-routing, the frozen checks and the other seeded faults
  pass.

The first run of the layout checks failed ``frozen-change-check`` as well, since
the frozen table's reason text had changed with the stage; the table was
written again from the stage, with the same layout.

Sign-off
--------

The whole run, on the working build that became commit 69b8440 with the first
frozen table (``signoff run signoff/bdet.toml -j 8 --out build/signoff-l22``,
32 min, the bench's runs 46 s in all)::

   PASS  electrical   19 of 19 items passed, 134 s
   PASS  slack        42 of 42 items passed, 140 s
   PASS  clocks       16 of 16 items passed, 205 s
   FAIL  frozen       16 of 17 items passed, 276 s
           fail listed: 10 frozen.except names that match no change: room_driver0, room_driver1, room_leaf_g006, room_leaf_g012, room_leaf_g020 and 5 more
   PASS  routing      6 of 6 items passed, 420 s
   PASS  rtl          7 of 7 items passed, 697 s
   PASS  mutants      2 of 2 items passed, 742 s
   PASS  lvs          11 of 11 items passed, 945 s
   PASS  drc          3 of 3 items passed, 1871 s
   PASS  goals        7 of 7 items passed, 0 s
   FAIL  record       12 of 17 items passed, 0 s
   figures: ... power_mw=106.67 period_ns=12.5 setup_slack_ns=0.93959 hold_slack_ns=0.07256
   SIGNOFF FAIL bdet (not signed off): 29 passed; failed: frozen, record; not applicable: rebuilt, levels, faults

The first frozen table listed the new drivers and the room leaves that they
drive, which sign-off's frozen check does not count as changes; it counts the
moved tree buffer, in placement and in the clock tree. The table now lists the
moved buffer and the nets alone, and the stage gave the same final.def. The
frozen check alone on that table (``signoff run --only frozen --out
build/signoff-l22-frozen``)::

   PASS  frozen       17 of 17 items passed, 87 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 1 changes
           note: layer/met4: frozen.except allows 52 changes
           note: layer/met5: frozen.except allows 6 changes

The record fails as on L19e and L21: it holds release 1.4's figures. Every
other check passes, the goals among them.

===============================================  ==============  ==============
figure                                           L21 (r21)       L22
===============================================  ==============  ==============
clock path pins over 0.40 ns, ss (clock report)  24, 0.617 ns    0, 0.396 ns
sign-off electrical                              passes          passes
sign-off clocks                                  passes          passes
sign-off clock_latency_ns, clock_skew_ns         3.60, 0.82      3.61, 0.65
setup slack at ss                                +0.937 ns       +0.940 ns
hold slack (ff)                                  +0.071 ns       +0.073 ns
power on the workload at tt                      106.62 mW       106.67 mW
cell area                                        4.7722e+05 um2  4.7727e+05 um2
insertion and skew at ss (project clock report)  4.362, 0.884    4.180, 0.702
router violations on the drawn trunks            2               2
router's check of the final layout               1               2
placed area with macros, no fill, decap or taps  2,568,933 um2   2,568,983 um2
spare-map-routed, cells out of reach             2 (238.8 um)    2 (238.8 um)
===============================================  ==============  ==============

The router's check counts loose notch patches of the trunks, which sign-off's
routing check does not (its router_violations figure is 0 on L22). The placed
area is the sum of the cell outlines in each final.def; it reads 2,568,933 um2
on L21, 4 um2 under the figure of run r21.

CI
--

``.ci/run`` on a clean clone of commit 69b8440 with an empty HOME: 29 passed,
0 failed, 992 s in its steps (the layout 354 s). It rebuilt finish.def
578cd93f (L19e) and final.def d1694fc3 (L22). The new steps: clock-path-check
passed in 45 s and clock-path-bad in 44 s.

What is open
------------

* Release 2.0 is not signed off: clock insertion (4.180 ns) and skew
  (0.702 ns) at ss against 3.5 and 0.6 ns, the placed tree's clock report,
  the drawn trunks' 2 router violations and the spare reach of 2 cells (design
  review rows 46, 50 and 52); README, Known issues.
* The router's check finds a second loose notch patch on the final layout, on
  met5 of ``clknet_7_29__f_clk_spine1_out`` (2089.21, 239.80 um), where the
  search joined two met5 runs 0.69 um apart; sign-off's routing, DRC and LVS
  checks pass.
* The worst clock path pin on L22, ``gate_leaf97/A`` at 0.396 ns, lies on a net
  that carries no room leaf, 4 ps under the limit; the stage cannot mend such a
  net.
* The stage's own session does not time its result (above).
