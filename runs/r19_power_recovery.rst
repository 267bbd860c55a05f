r19: power recovery, first layouts of release 2.0
=================================================

Release 2.0 gates the SRAM port clocks, the transform engine's delay lines of 32,
16 and 8 words, and the refine unit's and feeder's registers (Power, in the
specification), with release 1.4's floor hold in the main source. This record
covers the fold of release 1.4, the gated RTL, and the first layouts L19a to
L19e with the placed-tree trials between them. Power meets its goal on L19d.
The clock tree does not yet meet the insertion and skew targets, so release 2.0
is not signed off, and release 1.4 stays the release.

Release 1.4 in the main source
------------------------------

Commit 22a5e77 applies eco/rtl.patch, eco/model.patch and eco/bench.patch to
main, so tb/ and tests/cases equal the locked copies, and it retires the
floor-hold change stage, its make include, eco/, ``bdet_eco1`` and their CI steps.
The model test takes release 1.3's model from commit 25ebdb8 for its pass bounds.

* CI on a clean clone of 22a5e77 (``.ci/run`` with an empty HOME): 21 passed,
  0 failed, 9 min 18 s; the lock check passes.
* Release 1.4 in a clone of its own at f0e64f6 with an empty build folder
  (``make gds`` then ``make eco-layout``, 4 min 6 s)::

     36bf26bafe349cea18211cb5293f24b36867815f74691c0ba1d1a37497c7a270  build/flow/final.def       (L17)
     3ef8294cda12a2f7ce8a513df803aaf1bba1c9d0eab775fe5d91c444661256f5  build/eco/flow/final.def   (L18)

The RTL
-------

================================  ============  ============
figure (synthesis, slow corner)   release 1.4   release 2.0
================================  ============  ============
cells                             28,170        29,444
registers                         7,302         7,369
clock gates in the netlist        32            100
================================  ============  ============

The 68 new gates are 53 word gates (lines of 31, 15 and 7 words), 7 SRAM port
gates (hop buffer ports 0 and 1, preamble port 0, history and map port 0 of each
macro) and 8 unit gates (6 in the refine unit, 2 in the feeder). The delay-line
macros, the spectrum store's port and the preamble's read port stay ungated
(design review rows 46 and the specification's power table). The testbench
passes unchanged on the RTL, with hop_cycles 4376 and latency_cycles 4688; its
twelve runs take 41 to 48 s together in simulation, over sign-off's 40 s
(design review row 49).

Each gate's enable has assertions beside it. ``make enable-seeds`` runs seeded
bad enables on copies of the RTL through the simulator script, each of which
must fail with its assertion's message after reset, with the unseeded copy
passing first. The first table caught 32 of 32 in 72 s, and a row whose edit
leaves the enable correct, and a row whose original text is absent, each failed
the check. A probe of those assertions against design review row 42 found bad
enables that passed them and the testbench (a request held high at a write-only
port, a unit gate's pin tied open, the carrier banks' gates, a word gate that
never opens), so they got further assertions (commit b7ca99e) and seeds: 56 of 56
caught in 96 s on that RTL. Design review row 51 lists what they still miss.

Sign-off's mutants on the RTL with the further assertions: 27 of 30 caught over
all modules and 18 of 20 in control logic, with 2 more proved to change no output
in each; the bars are 26 and 14. The survivors are:

======================================  ==============================================================
survivor                                fate
======================================  ==============================================================
bdet.sv:363 product_valid stuck at 1    as in release 1.4 (r08)
bdet_sync.sv:15 second_stage no reset   as in release 1.4 (r08)
bdet_refine.sv floor_base[8] stuck 0    a new draw of an unchanged register; the same fault in release
                                        1.4's RTL passes its bench too, so it is a bench weakness
bdet_refine.sv map_done inverted        as in release 1.4 (r08); with the gate, peak_m0 loads in step 2
bdet_sram256.sv port0_mask[0] stuck 1   the first gated edge after a zero start writes byte 0 of word 0
                                        with the power-up mask, before the first hop writes it; release
                                        1.4's first edge did the same; not in the gating logic
======================================  ==============================================================

Placed tree
-----------

The first layout with the gated RTL, L19a, placed the tree with 11 buffer levels
and 3.776 ns of insertion at ss_100C_1v60 (project clock report on the tree
stage's estimated wires), against 3.196 ns on release 1.4's tree. Each gate puts
its sdlclkp_4 (0.47 to 0.59 ns), an inverter and a leaf between its clock pin
and its registers, and the tree builder balances every other register to the
latest gated branch. The widest branches were the refine unit's and feeder's
gates, whose registers spread over 500 to 1,176 um (1.40 to 1.47 ns), and the
SRAM port gates (1.1 to 1.3 ns). The table gives each trial, judged on the
placed tree before any routing; every row but the first keeps the regions of the
second.

==========================================================  ==========  =====  ===========================
trial (placed tree, ss)                                     insertion   skew   other result
==========================================================  ==========  =====  ===========================
L19a, the gated RTL as first written                        3.776       0.414  8 drawn trunk parts open
registers of a spread gate placed again in a region         3.744       0.425  tt slew 0.157 at 8 pins
(span over 350 um)
the spectrum port and preamble read port ungated            3.663       0.403
clkinv_8 leaves under the SRAM gates                        3.930
builder slew aims 0.20 and 0.16 ns                          later       -      builder latency 2.41 ns
sink slew aim 0.15 ns                                       4.079
SRAM leaves by face, corrected face mapping                 3.95, 4.22  -
clkbuf_16 beside one-leaf gates, clkbuf_16 SRAM branches    3.688       0.390  tt slew 0.175 at 384 pins
L19b: the two trials above together, routed                 (3.663)     -      52 drawn trunk parts open,
                                                                               stopped in the drawing
L19c: region span 150 um, refine gates split                3.715       0.382  6 drawn trunk parts open
L19d: words of a line in side-by-side regions               4.280       0.563  drawn trunks clean
the same, regions at half spacing                           3.627       0.313  1 drawn trunk part open
the same, at three quarters                                 4.034       0.390
L19d with builder skew 0.45, SRAM leaves of 24, leaf 200    4.28,       -      no gain
um                                                          4.07, 4.28
==========================================================  ==========  =====  ===========================

With the word gates of a line packed in 25 x 80 um (L19c), the drawing could not
join their trunks; spread side by side (L19d) it drew every trunk, but the tree
came out later. Neither meets the 3.5 ns target, and the routed L19d is worse:
4.928 ns of insertion and 1.003 ns of skew at ss (project clock report on the
routed layout), where one trunk (clknet_7_42__f) in the word-gate block reaches
0.689 ns of slew. At tt and ff L19d passes every clock check.

Gates' tree trials
------------------

A later look at L19d's placed tree (a per-gate list of the arrival at each gate's
clock pin and at its registers, at ss on the tree stage's estimated wires) found
why the trials above could not go under about 3.6 ns. The builder hangs every
gate at its leaf level, four inverters and a clkbuf_16 below the root (2.55 to
3.1 ns), whatever the gate's branch, and then delays every other register to the
latest gated branch: the hop buffer's port-1 gate (1.287 ns from its clock pin to
its latest register), the refine unit's level gate (1.213 ns), the map and
history port gates (1.115 to 1.125 ns). Release 1.4's tree hung its 32 gates one
level higher, at 1.97 to 2.12 ns, with branches of at most 1.05 ns. On L19d the
tree has 8 to 10 levels below the root (the builder's report), against 6 to 8 on
L17, and one of its nets (clkbuf_7_42__f) carries 0.347 pF with 0.53 ns edges.

The trials below change only the tree stage, from L19d's placement. Figures are
from the project clock report at ss (``make clock-report-placed``), except where
the row says routed (project clock report on the routed DEF after the timing
repair of the routed design, eco.def, since the finish stage stopped on antenna
faults). None of them is
in the released flow. The two rows marked gate_tree 1 are the gates' tree of
flow/clock_feeds.tcl, which ``gate_tree`` in flow/settings/cts.tcl turns on (off
by default, so the flow still rebuilds L19d, final.def SHA-256 407aa922; with it
on, feed_registers -1 is the default); the others were edits of the tree stage
that are not kept.

==========================================================  ==========  =====  ===========================
trial (ss)                                                  insertion   skew   other result
==========================================================  ==========  =====  ===========================
L19d, for reference                                         4.280       0.563  routed 4.928 and 1.003
the 7 gates over 500 um west of the root fed by an          3.939       1.173  those gates' registers 2.77
inverter beside the root, a hub and an inverter beside                         ns, the rest 3.4 to 3.94
each gate
the same for the 17 gates of SRAM ports, of over 64         4.202       1.662  8 feed inverters on the
registers or over 500 um west                                                  spine's net: 0.54 ns edges
every gate fed so                                           3.964       1.217  the builder's own tree still
                                                                               7 to 9 levels deep; the spine
                                                                               net 0.636 pF
builder options on one pre-tree state: leaves of 48 in      no gain            inverters alone 0.15 ns
200 um, slew aim 0.30 ns, buffers 1000 um apart, skew                          earlier than with clkbuf_16
0.5 ns; clkinv_16 alone                                                        (tree stage's own timing)
gates' tree from the spine's last net, SRAM and large       3.617       1.134  clk_port 0.55 pF, 0.58 ns
gates fed from the spine                                                       edges; feeds 0.5 ns early
the gates' tree from a second inverter at the clk pin       3.791       0.742  the clk port's input edge
                                                                               0.383 ns
gates' tree, no feeds (gate_tree 1, feed_registers -1)      3.630       0.335  routed: 4.116 and 0.434;
                                                                               1 drawn trunk part open,
                                                                               11 router violations,
                                                                               6 antenna faults at finish
the same with hubs and feeds for 8 gates (gate_tree 1,      3.599       0.525  routed: 4.100 and 0.779;
feed_registers 128)                                                            1 drawn trunk part open,
                                                                               12 router violations,
                                                                               9 antenna faults at finish
the same with those 8 gates' hubs started from the spine    3.518       0.687  the spine net's edge
                                                                               0.514 ns
==========================================================  ==========  =====  ===========================

Each clkinv_16 input put on the spine's last net adds about 0.04 pF to a net
that one clkinv_16 already drives with 0.30 pF on the tree stage's estimate
(0.39 pF routed), so every tap there slows the whole clock: that is what the
feed starts cost in the rows above.

The gates' tree builds the registers' tree and the gates' tree apart, from two
root inverters on the spine's last net, and puts inverter pairs in front of the
earlier root until both reach their latest register together (the tree stage's
log: registers' tree 2.755 ns, gates' tree 3.124 ns, four inverters in front of
clk_spine1). It meets the skew target on its routed layout, where L19d misses it,
and takes 0.81 ns off L19d's routed insertion, but 4.116 ns still misses 3.5 ns:
the gates' tree is now the later one, its gates hang 1.9 to 2.2 ns after the clk
pin, and each gated branch adds 0.8 to 1.2 ns. Its routed layout also fails the
trunk drawing and the finish stage's antenna check, so it is not a layout of
this release. What is left to try: a gates' tree with fewer levels above its
gates, shorter SRAM gate branches, and tree-stage wire estimates that match the
routed trunks (the routed spine carries 0.39 pF where the estimate gives 0.30).

Trunk pins of the word-gate block on L19d's placed tree (``make trunk-pins``)::

   trunk_pins: block *u_delay*, 53 gates and 53 drivers, 212 trunk pins, 212 with a column
   trunk_pins: block at most 4 columns in one 20.4 um strap pitch of a row, least gap 1.840 um to another trunk's column, least clearance 2.000 um to a strap centre
   trunk_pins: every trunk pin has a column within the rule

The committed flow (fa57c11 and later) rebuilds L19d from an empty stage
folder with the same routed DEF (final.def SHA-256 407aa922).

Power on L19d
-------------

Sign-off's power on the workload at tt_025C_1v80 is 106.71 mW on L19d, against
126.13 mW on L17 (run r18) and the goal of 110 mW. The split comes from the two
per-instance lists (``scripts/power_split.py``, L17's from r18's record run and
L19d's from ``signoff run --only power``).

=================================  =======  =======  =========  =========
part (mW)                          L17      L19d     estimate   measured
                                                     saving     saving
=================================  =======  =======  =========  =========
SRAMs by rule                      45.00    45.00    0          0
SRAMs, their Liberty power         22.82    11.48    11.1       11.34
clock network with its gates       15.14    14.34    -          0.80
flip-flops                         26.76    16.66    -          10.10
other logic                        16.41    19.23    -          -2.82
sign-off's power_mw                126.13   106.71   22.1       19.42
=================================  =======  =======  =========  =========

==================================  =======  =======  ========  ========
unit (mW)                           L17      L19d     estimate  measured
                                                      saving    saving
==================================  =======  =======  ========  ========
hop buffer macro                    3.08     0.16     2.9       2.92
preamble macro                      3.09     1.56     1.5       1.53
history macros, both                4.46     0.16     4.3       4.30
map macros, both                    4.46     1.87     2.4       2.59
delay lines of 32, 16 and 8 words   8.19     1.76     8         6.43
refine unit                         2.12     0.11     2.5 with  2.01
feeder                              0.79     (in      the       (not
                                             other)   feeder)   apart)
clock tree cells                    14.23    12.99    -         1.24
logic without a unit name           17.26    20.31    -1        -3.05
==================================  =======  =======  ========  ========

The SRAM savings match their estimates within a tenth. The delay lines' cells
save 6.43 mW of the estimated 8 mW, and the logic that synthesis leaves without a
unit's name (the multiplexers among it) grew by 3.05 mW, so the lines' whole saving
is less than estimated; their leaves' part is in the clock tree line, which fell
by 1.24 mW with 68 more gates. Flip-flop power fell from 26.76 to 16.66 mW. Cells
placed: L19d's synthesized netlist has 7,623 flip-flops in the per-instance list
against 7,532 on L17 (the pointers and window registers).

Sign-off of L19d
----------------

``signoff run signoff/bdet.toml -j 8`` on L19d in the working build (RTL of
41479c8, before the further assertions, which change no synthesized logic; 23
minutes)::

   PASS  gatesim      24 of 24 items passed, 451 s
   PASS  lvs          11 of 11 items passed, 706 s
   PASS  drc          3 of 3 items passed, 1363 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row bdet:goals:power_mw: remove the row
   FAIL  record       13 of 17 items passed, 0 s
           fail cell_area_um2: 4.7707e+05, recorded as 4.4405e+05 (within 8.88e+03)
           fail power_mw: 106.71, recorded as 126.13 (within 2.52)
           fail synth_cells: 29435, recorded as 28227 (within 565)
           fail wire_length_um: 2.6417e+06, recorded as 1.8783e+06 (within 3.76e+04)
   figures: ... cell_area_um2=4.7707e+05 wire_length_um=2.6417e+06 power_mw=106.71 period_ns=12.5 setup_slack_ns=0.89423 hold_slack_ns=0.042737
   SIGNOFF FAIL bdet (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults

The pending row for power is gone since. The record fails because it holds
release 1.3's layout, which a record run replaces. Sign-off's own clock figures
are clock_latency_ns 4.04 and clock_skew_ns 0.93; the limits bound neither, and
the project's clock report fails them at ss, so L19d is not a release. Against
L17 its wire grew by 41%, its cell area by 7% and its synthesized cells by 4.2%;
where the wire went was not measured.

Layout checks of L19d
---------------------

``make layout-checks`` on L19d passes the floorplan, spare map on the placed
design, power sources, trunk pins and their seeded fault, the trunk report and
its seeded faults, the routing check, and the clock report's seeded fault, and
fails four checks. Two more failed on the first try and were mended in the
checks, not the layout: the frozen group, which L19d's trunk ECO writes with no
cell moved (``make frozen-group``), and the routing check's seeded fault, whose
seed fell on a patch and now takes a plain segment.

==========================  ==============================================================
failed check                cause
==========================  ==============================================================
clock-report-placed         insertion 4.280 ns at ss; 4 pins at 0.157 ns of slew at tt
clock-report                insertion 4.928 ns and skew 1.003 ns at ss
trunk-drawn-check           3 router violations on the drawn trunks
spare-map-routed            a tree buffer 238.8 um and an antenna diode 201.5 um from the
                            nearest group, over 200 um (design review row 52)
==========================  ==============================================================

``make handoff`` and its timing-model check were not run on L19d, since it is not
a release.

Trunk lengths: layout L19e
--------------------------

A look at L19d's routed clock path to its latest register found its spine
slower than release 1.4's: the clk pin's inverter drove 0.390 pF of routed wire
(0.207 pF on L17) and the root's inverter 0.258 pF (0.151 pF), 0.445 and
0.478 ns at ss against 0.310 and 0.269 ns. The global route had taken both runs
round crowded met5: from their DEF, the clk pin's run is 1,811 um long against
a half perimeter of 1,331 um, with 492 um of met4 climbing to y = 1,059 um and
back (trunk report), and the root's run 993 um against 754 um; on L17 both are
straight. Over all 339 trunk nets of L19d, the wire was 63.9 mm against 52.7 mm
of half perimeters.

The global route hook now bounds each trunk's length by 1.2 times its pins' half
perimeter plus 30 um (``trunk_length_factor`` and ``trunk_length_slack`` in
flow/settings/route.tcl, tools/hooks/groute.tcl), which the router routes first.
With it the clk pin's run is 1,378 um and the root's 761 um, and the whole trunk
wire 62.6 mm. The tree stage is unchanged (cts.def SHA-256 57e06f14, as L19d's),
so the placed tree figures stay L19d's; the routed layout is L19e (final.def
SHA-256 578cd93f, ``make gds`` on commit 4cd20ae, 3 min 26 s from the tree
stage). Project clock report on the routed layout (``make clock-report``)::

   clock_report: clk       7109 pins, latency 2.982 to 4.362 ns, skew late 0.885 early 0.756 ns   (ss_100C_1v60)
   clock_report: clk       7109 pins, latency 1.660 to 2.293 ns, skew late 0.458 early 0.414 ns   (tt_025C_1v80)
   clock_report: clk       7109 pins, latency 1.136 to 1.549 ns, skew late 0.293 early 0.265 ns   (ff_n40C_1v95)

That is 0.566 ns less insertion and 0.118 ns less skew at ss than L19d, still
over 3.5 and 0.6 ns. ``signoff run signoff/bdet.toml -j 8 --out
build/signoff-l19e`` on L19e (29 min 31 s)::

   PASS  lvs          11 of 11 items passed, 980 s
   PASS  drc          3 of 3 items passed, 1763 s
   FAIL  record       13 of 17 items passed, 0 s
           fail cell_area_um2: 4.7714e+05, recorded as 4.4405e+05 (within 8.88e+03)
           fail power_mw: 106.62, recorded as 126.13 (within 2.52)
           fail synth_cells: 29435, recorded as 28227 (within 565)
           fail wire_length_um: 2.646e+06, recorded as 1.8783e+06 (within 3.76e+04)
   figures: ... cell_area_um2=4.7714e+05 wire_length_um=2.646e+06 power_mw=106.62 period_ns=12.5 setup_slack_ns=0.93738 hold_slack_ns=0.070997
   SIGNOFF FAIL bdet (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but the record passes, goals with it (power 106.62 mW, 0.09 mW
under L19d; by ``make power-split`` against L19d's list the clock network's
part fell by 0.12 mW and other logic rose by 0.02 mW). Sign-off's clock figures are clock_latency_ns 3.60 and
clock_skew_ns 0.82 (L19d: 4.04 and 0.93). ``make layout-checks`` on L19e fails the same checks as
L19d: clock-report-placed (L19d's placed tree), clock-report, spare-map-routed
(the tree buffer clkbuf_7_32__f 238.8 um from its group, 2 cells out of reach),
and trunk-drawn-check with 2 router violations on the drawn trunks (L19d: 3);
trunk-drawn-faults-bad fails with it, since its seed replaces a count of 0 and
this layout has none.

The same bound on the gates' tree (``gate_tree`` 1, no feeds) gave a clean trunk
drawing (0 router violations, 0 parts left) and 3.728 ns of insertion and
0.475 ns of skew at ss on its routed layout (project clock report on the trunk
ECO's DEF; before the bound 4.116 and 0.434 ns). Its trunk ECO found 56 signal
nets too near the trunks and left 52 of them in the router's faults, with 102
spacing faults (L19e: 1 net, none left), and its finish stage stops on 7
antenna faults, all on SRAM leaf nets, which the router leaves as they are
since the clock nets are under dont_touch. Repairing those in the ECO
stage with bridges (``repair_antennas -jumper_only``) left none there, but the
trunk ECO then found 77 nets, and finish 13 antenna faults, so that repair is
not in the flow.

Spine feeds trial
~~~~~~~~~~~~~~~~~

The gates' tree leaves its latest branches (the SRAM port gates and the refine
unit's large gates, 1.0 to 1.25 ns from clock pin to latest register) at the end
of six levels of the builder's tree. ``feed_from_spine`` (flow/clock_feeds.tcl,
off) takes them off the builder's trees and feeds each from the spine itself:
a clkbuf_16 root on the spine's net at the spine's point nearest its gates (a
fifth of a clkinv_16's input load), a clkbuf_16 or clkbuf_8 hub half way to
each gate, and an inverter beside the gate, each hub and feed taking the size
and inverter pairs that bring its registers nearest the later tree. The trials
took feed_registers 70 (the SRAM ports, the refine unit's six large gates, the
sequencer's number gate), feed_span 650 and choices without clkinv_4, whose
pins found no trunk column. Project clock report at ss:

==========================================================  ==========  =====  ===========================
trial (ss)                                                  insertion   skew   other result
==========================================================  ==========  =====  ===========================
feeds before the builder, one hub a group, no overshoot     3.370       0.563  routed: 3.379 and 0.645;
(placed)                                                                       the drawing left trunk parts
                                                                               apart, 17 antenna faults
feeds after the builder, a hub a gate, 0.03 ns overshoot    3.347       0.522  routed: 3.550 and 0.708;
(placed)                                                                       75 router violations and 76
                                                                               spacing faults on the trunks
==========================================================  ==========  =====  ===========================

Each clkinv_16 root put on the spine's net made the registers' tree about
0.085 ns later, and the builder's registers' tree alone varied from 2.75 to
2.98 ns (tree stage's own timing) as the spine's load and the data paths changed,
so one run's gain did not carry to the next. The first trial is the only layout
of this release that met the insertion target routed; both fail the trunk rule,
so neither is a layout of this release.

What is open
------------

* Insertion (4.362 ns) and skew (0.885 ns) at ss on the routed L19e (L19d:
  4.928 and 1.003 ns), against 3.5 and 0.6 ns. The gates' tree with the trunk
  bound reached 3.728 and 0.475 ns routed, and the spine feeds 3.379 and
  0.645 ns, but neither layout passes the trunk rule and the antenna check.
* Clock-pin slew at tt of 0.155 to 0.157 ns at four of the hop buffer's
  read-address registers on the trials without L19d's regions.
* The trunk drawing leaves parts open on the layouts whose placed tree came out
  best (L19c, half-spacing regions), so those do not finish.
* The drawn trunks' router violations (2 on L19e, 3 on L19d), and the spare
  reach of cells added after the groups (design review row 52).
* The testbench's run time and the other rows listed in the design review.
