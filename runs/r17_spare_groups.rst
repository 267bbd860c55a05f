r17: spare cell groups, layouts L15 (not released)
==================================================

Release 1.3 is to add spare cell groups to release 1.2's RTL, pins, outline,
macros and grid (Spare cells, in the specification). This run brought up the
insertion stage, the stand-ins that hold clock room for the spare flip-flops,
the group map, and the fixes to the trunk drawing that the new clock trees
needed, and built the layouts below. The best of them, layout x (L15), routes
clean to GDS with the drawn trunks passing the trunk report, but misses two
targets: the clk insertion at the slow corner and the 200 um reach of the
groups over repair buffers that later stages put in corners without logic. Two
other layouts aimed at those misses lost more than they won. Release 1.2 stays
the release, and the misses stay open in signoff/pending.

What the stages do
------------------

* The placement stage inserts the groups after repair and before legalization
  (``insert_spare_groups`` in flow/spares.tcl), fixes them after legalization,
  and checks for unconstrained endpoints again with them in. One group goes to
  each 150 um tile with at least 50 logic cells, at their centroid, and more
  groups are added until every logic cell and every port pin lies within 180 um
  of one (the rule's 200 um less 20 um for the cells that later stages add).
  Each group's 34 inputs are tied to its own conb_1, and the gates, the tie cell
  and the tie nets are dont_touch. The scan chains leave the spare flip-flops out
  by name, as do the floorplan and scan checks.
* The tree stage hangs two stand-in sdfrtp_1 at each group on the clk root
  before the tree is built, removes them afterwards, and gives a group whose
  nearest clk leaf pin is further than 60 um a clkbuf_16 leaf of its own beside
  it, on the parent of the nearest leaf (``add_spare_leaves``). A net that drives
  nothing is a leaf kept for spare flip-flops, not a trunk (flow/trunks.tcl).
* The group map (scripts/spare_map.tcl, ``make spare-map-placed``,
  ``spare-map-tree``, ``spare-map-routed`` and the seeded ``spare-map-bad``)
  reports the groups, ties, open outputs, fixed status, the largest logic-cell
  distance and each group's leaf with its transitions at every corner.

Layouts
-------

Every layout below was built from the same RTL, floorplan and settings as L14,
with the change in its row added to the one before. The setup and hold figures
are the flow's own at global route, slow corner, on estimated wires.

==  ==================================================  ======  ===========  ======  ==========  =========  ==================================
#   change                                              groups  trunk nets   setup   hold        drawn      what stopped it
                                                                (cells)      (ns)    (ns)        trunks
==  ==================================================  ======  ===========  ======  ==========  =========  ==================================
a   groups before scan, reach over logic cells, port    120     236 (640)    +0.360  +0.253      not run    45 leaves left driving nothing
    and SRAM pins; stand-ins at both spare flip-flops                                                       counted as trunks
b   a net that drives nothing is no trunk               120     191 (640)    +0.360  +0.253      4 open,    finish: 11 antenna faults
                                                                                                 19 faults
c   four rip-up rounds in the drawing                   120     191 (640)    +0.360  +0.253      2 open,    finish: 11 antenna faults
                                                                                                 19 faults
d   trunk cells kept out of the met5 strap bands        120     191 (640)    +1.038  +0.237      0 open,    finish: 3 antenna faults
                                                                                                 7 faults
e   stand-ins of a group at one point                   120     192 (647)    +1.334  +0.284      2 open,    7 trunk report failures
                                                                                                 10 faults
g   groups after repair, reach over logic cells only    115     163 (562)    +0.999  +0.255      1 open,    trunk report; a repair buffer
                                                                                                 13 faults  374 um from any group
h   port pins in the reach, a leaf beside far groups    115     177 (582)    +0.864  +0.283      1 open,    finish: 8 antenna faults
                                                                                                 12 faults
i   drawing drops shapes that lead nowhere              115     177 (582)    +0.864  +0.283      4 open,    more opens; withdrawn
                                                                                                 22 faults
==  ==================================================  ======  ===========  ======  ==========  =========  ==================================

Layout f was stopped in its placement stage, because its cover pass could loop
on a place that a macro moved. "Faults" are the router check's markers on the
drawn trunks (dead ends, too little area, loose patches, spacing, cut shorts),
and "open" counts trunk pins without a stack or parts left apart. L14 had 0 and
0. Layouts d to i keep trunk cells out of the met5 strap bands.

The drawing was then mended on the tree of layout h, one fault at a time, at
the drawn-trunk check (about a minute a try). Each fix below is in
flow/trunk_wires.tcl or flow/trunk_draw.tcl and stays in the flow:

==========================================================================  ========  ============
fix                                                                         open      faults
==========================================================================  ========  ============
a landing of the router's wire that no kept met4 meets is no landing        0         7, report 2
vias of one net whose pads overlap merge; two stacks' met3 pads join        0         3, report 2
notch patches anchor on the net's wire and move clear of other trunks       0         3, report 2
loose patches are taken off after the router's check                        0         2
notch patches become met5 runs between the net's vias where one is clear    0         3 overlaps
patches count as obstacles for later nets; duplicate runs are left out      0         0, report 0
==========================================================================  ========  ============

Routed, that tree still left one router fault, where a trunk came 0.3 um from
the clock pin of the hop buffer's SRAM and left the pin's leaf no way in, and
the router therefore did not close and left 8 antenna faults. Trunks now keep 2
um from the macros' clock pins (layout t), which left one antenna fault on a
trunk itself (452 against 400 on met4 side area), and a trunk pin over the rule
now gets a met5 bridge in its longest met4 run (layout u). Layout u routes to GDS
with no router and no antenna fault. The runs after it:

.. list-table::
   :header-rows: 1

   * - #
     - change
     - groups
     - trunk nets
     - clk insertion, ss
     - clk skew, ss
     - largest distance to a group
   * - u
     - drawing fixes above on layout h
     - 115
     - 177
     - 3.546 ns
     - 0.537 ns
     - 377.4 um
   * - v
     - stand-ins only for groups with 4 registers within 60 um, a leaf of their own for the other 75, reach over free core on a 50 um grid
     - 161
     - 161
     - 3.896 ns
     - 0.882 ns
     - not run
   * - w
     - stand-ins for all groups, reach over long nets (over 300 um, a point each 30 um)
     - 152
     - 193
     - 3.980 ns
     - 0.709 ns
     - 333.3 um
   * - x
     - u, with the met5 runs that replace patches checked for clearance (L15)
     - 115
     - 177
     - 3.546 ns
     - 0.537 ns
     - 377.4 um

Layout x followed a check with the groups switched off, in which two of the new
met5 runs on L14's tree came 2.68 and 2.78 um from other trunks. The limits are
3.5 ns of insertion and 0.6 ns of skew. L14 had 3.156 and 0.347 ns.

L15
---

Layout x is the layout of this commit (final.def SHA-256 a46eed43). ``make
signoff`` on it, in the working build, gave SIGNOFF FAIL with 29 checks passed
and only the record failed, since its cell area (442,173 against 418,870 um2)
and excepted endpoints (268 against 276) differ from release 1.2's record. The
layout checks failed the clock report (insertion) and the routed group map
(reach), and passed every other one, the drawn-trunk check included.

===========================  ===========================  ===========================
figure                       L14 (r16)                    L15
===========================  ===========================  ===========================
setup, ss                    +0.911 ns                    +0.909 ns
setup, tt / ff               +4.109 / +4.734 ns           +4.076 / +4.745 ns
hold, ss / tt / ff           +0.212 / +0.163 / +0.074 ns  +0.298 / +0.160 / +0.063 ns
clk insertion, ss            3.156 ns                     3.546 ns
clk skew, ss / tt / ff       0.347 / 0.186 / 0.140 ns     0.537 / 0.304 / 0.208 ns
power                        125.67 mW                    127.06 mW
IR drop                      0.716 %                      0.722 %
cell area                    418,870 um2                  442,173 um2
placed cells                 35,256                       36,603
utilization with the macros  48.3 %                       48.7 %
trunk nets                   160                          177
===========================  ===========================  ===========================

The groups on L15: 115 groups (65 by the tile rule, 50 by the reach rule),
1,725 cells, 24,749 um2. The placed map passes with a largest distance of
173.5 um. On the routed layout rebuffer7669 (south edge, 377.4 um) and
rebuffer7649 (245.4 um) are out of reach. Every group has a clk leaf within
100 um that meets the limits with two more flip-flops, and the worst headroom
is 0.040 ns at tt_025C_1v80 (spare_g100), 0.235 ns at ss_100C_1v60 and 0.316 ns
at ff_n40C_1v95, with extracted wires and the increase for the two flip-flops
estimated from placement. The tree stage added 8 leaves beside groups.

Recovery path
-------------

The recovery slack at the slow corner fell from +4.153 ns (L12) to +2.496 ns
(L14) on the path from u_core_reset.second_stage to a twiddle tag register.
scripts/path_report.tcl, run on both final layouts with the same corner's
extracted parasitics, reproduces both figures and splits them:

======================  =================  =================  ======
term (ns)               L12                L14                change
======================  =================  =================  ======
launch clock latency    3.077              2.963              +0.114
clock-to-Q              0.732              0.736              -0.004
reset buffers and wire  7.336 (17 cells)   8.951 (24 cells)   -1.615
capture clock latency   2.685              2.547              -0.138
CRPR, recovery time     0.148, 0.339       0.136, 0.337       -0.014
slack                   +4.153             +2.496             -1.657
======================  =================  =================  ======

The reset buffering sets the slack. The clock terms changed by 0.036 ns in all.
The cells of the path are the same in both layouts after the tree stage. The
global-route stage's setup repair then added seven buffers to the path on L14
and sized four of its buffers down, where on L12 the same step inserted none.
Each stretch that gained a buffer became 0.21 to 0.52 ns slower. No buffer is
misplaced or missing, and no wire is long, so this is not a fault of placement.
It does show that the core reset reaches its 660 pins through a chain of 17 to
24 buffers built by repair rather than a planned tree, which leaves its margin
to repair's choices.

L15's recovery path
~~~~~~~~~~~~~~~~~~~

On L15 the worst recovery path at the slow corner runs from
u_core_reset.second_stage to u_seq.history_valid[4] at +5.507 ns: launch
latency 3.071 ns, clock-to-Q 0.713 ns, 11 reset buffers and their wire 6.048 ns,
capture latency 2.722 ns (scripts/path_report.tcl with sign-off's parasitics).
The reset buffering again sets the slack, on a shorter chain than on L14.

Open
----

* The clk insertion at the slow corner (3.546 against 3.5 ns) and the reach of
  the groups over two late repair buffers are not met. Both stay in
  signoff/pending, and release 1.2 stays the release.
* The empty leaves are clkbuf_16 cells that drive nothing until a spare
  flip-flop is used. Their count and power were not measured apart.
* The reset fan-out is a chain built by repair. A planned reset tree was not
  tried.
* The views of L15 were not written or compared with release 1.2's, and no
  record or release run was made.
