r17: spare cell groups, layouts L15 to L17
==========================================

Release 1.3 is to add spare cell groups to release 1.2's RTL, pins, outline,
macros and grid (Spare cells, in the specification). This run brought up the
insertion stage, the stand-ins that hold clock room for the spare flip-flops,
the group map, and the fixes to the trunk drawing that the new clock trees
needed, and built the layouts below. Layout x (L15) routes clean to GDS with the
drawn trunks passing the trunk report, but misses two targets: the clk insertion
at the slow corner and the 200 um reach of the groups over repair buffers that
later stages put in corners without logic. Layouts v and w, aimed at those
misses, lost more than they won. Layouts y to ad then read where the insertion
came from and hold the clock room with stand-ins only where no register is
near. Layout ac (L16) meets every layout target but misses hold at one SRAM in
sign-off; layout ad (L17) mends the trunk drawing that caused it.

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

Layouts y to ad
---------------

On L15 the latest clock pin (u_map.u_map0.port0_data[27], 3.546 ns at the slow
corner) sits under a level-6 buffer whose net also carries one of the leaves
added beside a group, and clk reaches its sinks through 12 buffers where L14
had 10. The layouts below change only the clock room of the tree stage, on L15's
placement and groups; the clock figures of y, z and aa are those of
``scripts/clock_report.tcl`` on the tree stage's layout with wires estimated from
placement, where L15's tree gives 3.506 ns and 0.319 ns.

.. list-table::
   :header-rows: 1

   * - #
     - change
     - clk insertion, ss
     - clk skew, ss
     - leaf room (spare-map-tree)
     - what stopped it
   * - y
     - no stand-ins; a leaf of its own for every group whose nearest leaf pin
       is over 60 um away (31 leaves)
     - 3.806 ns
     - 0.867 ns
     - every group has a leaf with room, worst 0.036 ns at tt
     - the added leaves unbalance the tree
   * - z
     - no stand-ins and no added leaves
     - 3.230 ns
     - 0.292 ns
     - 24 groups have no leaf within 100 um
     - the leaf rule
   * - aa
     - stand-ins only at the 30 groups with no clk register pin within 60 um
       (60 stand-ins), 6 added leaves
     - 3.196 ns
     - 0.410 ns
     - every group, worst 0.030 ns at tt
     - drawing: a bridge via's met4 pad 0.585 um from a VDD strap on
       clknet_4_5 (2 spacing faults in the drawn-trunk report) and one trunk
       pin over the antenna rule; finish stopped on 1 antenna violation
   * - ab
     - aa, with the bridge vias' pads kept clear of the grid and the next
       longest run tried where the longest has no clear place
     - as aa
     - as aa
     - as aa
     - the drawn trunks pass the report, but the bridge fell where a notch
       patch of the same net spans the cut, so the pin stayed over the
       antenna rule (426.6 against 400 on met4 side area)
   * - ac
     - ab, with cuts that a patch spans skipped and bridge vias allowed up to
       0.5 um off the run's centre line (L16)
     - 3.134 ns routed
     - 0.591 ns routed
     - every group, worst 0.036 ns at tt, routed
     - every layout check passes, but the drawn trunks have 14 router faults
       on clknet_4_5 and sign-off misses hold at one SRAM (L16, below)
   * - ad
     - ac, with an off-centre bridge via joined to its run by a short met4 jog
       (L17)
     - 3.044 ns routed
     - 0.501 ns routed
     - every group, worst 0.036 ns at tt, routed
     - none; every layout check passes

Layout y shows that the leaves the builder gives the registers beside a group
keep room for two more flip-flops without stand-ins, and z that 24 groups then
have no leaf within the rule's 100 um. Stand-ins at those groups alone let the
builder give them leaves and balance them, and the tree is 10 levels deep again.
With stand-ins at every group (``spare_stand_in_reach`` 0) the flow rebuilt L15
bit for bit (final.def a46eed43) with the new drawing code. With the groups off,
the new drawing code was not run on L14's tree.

The skew of ac at the slow corner was 0.591 ns against the 0.6 ns limit; on ad
it is 0.501 ns. On ac the trunk ECO stage redrew metal on clknet_3_4, where the
router had left segments too near the grid, and moved no cell; on ad it changes
nothing, and its frozen group is empty again.

The same clock report, run in the router's own program instead of OpenROAD, read
3.511 ns of insertion on L14 and 3.899 ns on L15 from its own extraction. The
check and sign-off run in OpenROAD, whose figures are the ones given here.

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

L16
---

Layout ac is the layout of f45d56f to 3c96dc3 (final.def SHA-256 c7b2ab2e, the
same in the working build and in a clean clone). ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of f45d56f with an empty build folder
gave SIGNOFF FAIL with 29 checks passed, record not applicable in that mode, and
only slack failed, on hold:

.. code-block:: text

   FAIL  slack        38 of 42 items passed, 137 s
         fail hold/func/ss_100C_1v60: -0.017536 ns (at least 0), u_spectrum.u_spec.port0_data[31]$_DFF_P_/Q to u_spectrum.u_spec.u_sram/din0[31]; 7 of 15022 endpoints miss, by 0.04335 ns in all
         fail hold/func/ff_n40C_1v95: -0.003029 ns (at least 0), u_spectrum.u_spec.port0_data[31]$_DFF_P_/Q to u_spectrum.u_spec.u_sram/din0[31]; 2 of 15022 endpoints miss, by 0.003653 ns in all
   PASS  drc          3 of 3 items passed, 1522 s
   SIGNOFF FAIL bdet (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The write-data flip-flop takes its clock at 2.321 ns at the slow corner, and the
SRAM's clk0 at 3.108 ns through clkbuf_3_4__f (416 fF, 0.444 ns edge),
clkbuf_4_5__f and the SRAM port leaves. That branch is where the drawing went
wrong: the antenna bridge of clknet_4_5 stood 0.05 um off its run's centre line,
and its met4 legs ended on the centre line, so the router's check of the drawn
trunks found 14 faults there (ties, dead ends and an open). The timing ECO's
routing then routed clknet_4_5 again, and the trunk ECO stage found clknet_3_4
and clknet_4_5 too near the grid and redrew clknet_3_4. The run's signoff.csv
was not committed.

Layout ad joins an off-centre bridge via to its run by a short met4 jog. Its
drawn trunks have no router fault, the trunk ECO stage changes nothing, and
``signoff run --only slack`` on its working build passes with hold +0.024 ns and
setup +0.907 ns. It is L17, below. The hold figure of the final stage's own
extraction (-0.011 ns at the fast corner on both ac and ad) does not follow
sign-off's on this path, so sign-off's figure is the one that decides.

L17
---

Layout ad is the layout of 9459227 and later (final.def SHA-256 36bf26ba, the
same in the working build and in a clean clone). ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of 9459227 with an empty build folder
gave:

.. code-block:: text

   SIGNOFF PASS bdet: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every layout check of that commit passed; the trunk report passes on the
157 trunk nets, drawn and routed, with 0 width and 0 spacing faults. The
drawing's log counts 0 router faults on the drawn trunks, which the drawn-trunk
check reads from bc187e0 on (run on the working build of the same layout). Commit 25ebdb8 adds that run's
runs/signoff.csv. On 25ebdb8 the release run (``signoff run signoff/bdet.toml
-j 8 --release`` on the record run's clone and build, the same layout, in
23 min 37 s) gave:

.. code-block:: text

   SIGNOFF PASS bdet: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout checks of that layout are those of the record run, with the
drawn-trunk check of bc187e0 on the working build of the same layout. Release
1.3 is 25ebdb8.

Against release 1.2, sign-off's figures (r16 for L14, the record run for L17), and insertion and skew from ``make clock-report`` in the
working build:

.. list-table::
   :header-rows: 1

   * - figure
     - L14 (1.2)
     - L17
   * - setup, func, ss / tt / ff
     - +0.911 / +4.109 / +4.734 ns
     - +0.907 / +4.136 / +4.739 ns
   * - setup, shift, ss / tt / ff
     - +21.271 ns at ss
     - +21.262 / +21.559 / +21.614 ns
   * - hold, func, ss / tt / ff
     - +0.212 / +0.163 / +0.074 ns
     - +0.061 / +0.058 / +0.024 ns
   * - hold, shift, ss / tt / ff
     - +0.212 / +0.163 / +0.074 ns
     - +0.061 / +0.058 / +0.024 ns
   * - recovery, func, ss (scripts/path_report.tcl)
     - +2.496 ns
     - +2.714 ns
   * - clk insertion, ss / tt / ff (limit 3.5 ns)
     - 3.156 / 1.698 / 1.175 ns
     - 3.044 / 1.646 / 1.141 ns
   * - clk skew, ss / tt / ff (limit 0.6 ns)
     - 0.347 / 0.186 / 0.140 ns
     - 0.501 / 0.270 / 0.184 ns
   * - IR drop, worst rail (limit 2 %)
     - 0.716 %
     - 0.716 %
   * - power, the spares' leakage included
     - 125.67 mW
     - 126.13 mW
   * - cell area, with and without the spares
     - 418,870 um2
     - 444,051 and 419,302 um2
   * - placed cells, with and without the spares
     - 35,256
     - 37,633 and 35,908
   * - utilization, sign-off's figure
     - 48.3 %
     - 48.72 % (the spares take 0.47 points of the core)
   * - excepted endpoints
     - 276
     - 272
   * - trunk nets
     - 160
     - 157
   * - met4 and met5 wire
     - 221,139 and 21,000 um
     - 216,045 and 23,910 um

The spares' leakage is in the power figure and was not measured apart; the
whole block leaks 0.119 mW. The recovery path runs from
u_core_reset.second_stage to u_fft.twiddle[3].u_twiddle.tag_inverse[1], as on
L14: launch latency 2.792 ns, clock-to-Q 0.723 ns, 25 reset buffers and their
wire 8.840 ns, capture latency 2.503 ns (``scripts/path_report.tcl`` with the
clock report's extracted parasitics at the slow corner). The reset buffering
sets the slack, as on L12 and L14: it is a chain built by repair, with no
misplaced buffer or long wire, and not a fault.

The group map on L17 passes placed and routed: 115 groups (65 by the tile rule,
50 by the reach rule), 1,725 cells, 24,749 um2, largest logic-cell distance
173.5 um (rebuffer1635 to spare_g076), and worst leaf headroom 0.036 ns at
tt_025C_1v80, 0.224 ns at ss_100C_1v60 and 0.311 ns at ff_n40C_1v95
(spare_g055 on clknet_leaf_79). 34 clk leaves drive nothing: 28 that the builder
made for the stand-ins and 6 added beside groups.

``make handoff`` on L17 (working build, the same final.def) passes, and the
timing-model check passes on all six models, worst at the slow corner 0.077 ns
pessimistic (hold at ``desc_tready``). Against release 1.2's views, built from
9980ab4 in a clone of its own:

* Unchanged: the pin order file, the abstract's SIZE and origin, and the shape,
  direction and use of all 149 pins.
* Changed: the antenna figures inside 70 of the abstract's PIN sections, which
  follow the wiring behind the pins, the abstract's obstructions, the GDS, the
  netlist (the spare cells, buffers, tree and scan order), the SPEF and the
  Liberty. Each constraints view differs only in the register named as the
  reference pin of the port budgets.

Release 1.2 stays buildable: 9980ab4 in a clone of its own with an empty build
folder rebuilt L14 (final.def SHA-256 ac463748) in 2 min 41 s, and ``make
handoff`` there wrote the views compared above.

Open
----

* The empty leaves are clkbuf_16 cells that drive nothing until a spare
  flip-flop is used. Their power was not measured apart.
* The reset fan-out is a chain built by repair. A planned reset tree was not
  tried.
* The final stage's own extraction reads hold -0.011 ns at the fast corner on
  L17, where sign-off reads it met; the flow's figure and sign-off's differ on
  the SRAM data-input paths.
