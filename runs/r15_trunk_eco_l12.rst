r15: release 1.1, trunk ECO on layout L11 giving layout L12
============================================================

Release 1.0 (layout L11) passed sign-off but missed the trunk target of the
requirements: clock trunks, pin to last buffer level, on met4 and met5 at
double width and spacing. The trunk report measured only width then. It now
also measures spacing (each trunk shape on met4 and met5 against the nearest
shape of any other net on that layer, straps included, failing below twice the
layer's spacing). On L11 it finds 65 failures, the 49 width faults of r14 and
80 spacing faults on 16 trunk nets.

The 1.1 flow rebuilds L11 unchanged up to the routed database (build/flow/eco.def
has the same SHA-256 as the one that the release 1.0 flow writes) and then runs
a new stage, the trunk ECO (flow/trunk_eco.tcl), before the final checks.

Cause and fix
-------------

Spacing faults had three causes. The drawn trunks kept only the layer's spacing
(0.4 um) from the grid's straps and strap vias, so that pins beside a strap took
a stack. The drawing did not see the met5 pads of vias, so two met5 bridges of
different trunks came 2.79 um apart. The router held the drawn trunks as special
wires while it routed the signals, and so kept only the layer's spacing (0.3 um)
to them.

The stage finds the faults in the database and fixes each at its cause:

* Trunk wire nearer than the rule's spacing to the grid, a macro or another
  trunk is dropped. The net is redrawn from the rest, with the grid held at the
  rule's spacing and every via pad counted, and its parts are joined again by
  corners, met5 bridges or a search on met4 and met5.
* Each pin gets a straight via stack to met4. Where no stack point fits, the
  trunk cell moves to the nearest free place (filler or decap only) within 40 um
  and three rows where its own pins all take a stack, together with the cells
  at the other ends of its trunks where needed.
* The signal nets within twice the spacing of a trunk, and those of the moved
  cells, are routed again on met1 to met4 while every trunk is held as special
  wire grown by the layer's spacing, so the router leaves twice that.

Before and after
----------------

runs/r15_trunk_report.txt has the report's totals on both layouts.

==============================  ================  ================
trunk report                    L11 (1.0)         L12 (1.1)
==============================  ================  ================
trunk nets                      160               160
spacing faults                  80 on 16 nets     0
  met4 to signal                56 pairs, 6 nets  0
  met4 to grid                  20 pairs, 7 nets  0
  met5 to trunk                 4 pairs, 4 nets   0
wire below met4                 71.2 um           21.2 um
single-width met5               1.3 um            0
failures                        65                12
router violations               0                 0
==============================  ================  ================

The 12 failures left lie on five nets. Four are the gate-to-driver trunks of
floor gates of u_refine (``_00593_``, ``_00596_``, ``_00605_``, ``_00608_``),
and the fifth is one pin of ``clknet_5_5__f_clk_spine1_out``. In that group each
gate and its driver stand on either side of a met4 strap, and met5 over them is
taken by the neighbours' bridges at 3.2 um spacing. The cells are packed, and no
free place within reach gives their pins a stack. The target stays open in
signoff/pending.

Moved cells
-----------

Metal alone could not give these pins a stack. Another trunk's met4, which the
neighbours need, runs over the pin, or the pin lies between a strap and another
trunk with less than the 1.8 um that a 0.6 um wire needs at 0.6 um each side.

================================================  =============  ========================================
cell                                              move (um)      pin without room
================================================  =============  ========================================
u_desc_out.g_entry[0].u_entry_gate.u_gate         0.92 across    CLK and GCLK, under clknet_leaf_4's met4
u_desc_out.g_entry[3].u_entry_gate.u_gate         -13.80, -8.16  GCLK, under clknet_leaf_4's met4
u_refine.g_carrier[5].u_floor_gate.u_gate         0, -5.44       CLK, under the met4 of two gate trunks
u_seq.u_number_gate.u_gate                        -16.10, -2.72  CLK, under gate_driver54_out's met4
u_ring_fifo.g_entry[3].u_entry_gate.u_gate        -10.58, -2.72  CLK, under its own GCLK trunk's met4
u_hop_input_u_hopbuf_u_sram_port0_clock_leaf1     -5.06 across   A, no clear wire under the strap ends
gate_driver26                                     4.60 across    A, no clear wire across the strap
gate_leaf37                                       2.30 across    A, between two other trunks' met4
clkbuf_leaf_45_clk_spine1_out                     0, 2.72        A, between a trunk's via and a strap
================================================  =============  ========================================

The stage removed 16 filler and decap cells where these cells now stand, and
filled the places that they left with new cells whose names begin with ``TRUNK_FILL_``. The frozen
group (signoff/bdet.frozen.toml, written by the stage) lists exactly these
cells under except. Everything else is kept: ports, netlist, clock tree, logic,
placement, base layers, pins, pin order and outline. The stage routed 46 signal
nets again, and sign-off's frozen check counts 79 nets rerouted (those signal
nets and the trunks that were redrawn) and 9 cells moved, with no cell added,
removed or resized.

Attempts
--------

Each was run on the release 1.0 routing and judged by the trunk report and the
router's check.

==================================================  ========  ======================================
attempt                                             failures  note
==================================================  ========  ======================================
redraw at double spacing, with the met4 and met5    39        spacing 0; 19 pins without a stack,
search from each pin, neighbours routed again                 the search gave none of them one
cells moved along their row                         26        7 cells moved
cells moved across three rows with their partners   12        9 cells moved, kept
search over 80 um and six rows                      9         1 router violation, 43 minutes, not kept
==================================================  ========  ======================================

The first two rows were counted before the report measured spacing, with the
stage's own spacing check giving 0 faults. The later rows use the report as
committed.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit d684da9, with
an empty build folder beside the locked limits, built L12 from the RTL and ran
the whole sign-off in 33 minutes (DRC 24 of them). ``SIGNOFF PASS``, 30 checks
passed, lock and frozen among them, and the figures went into runs/signoff.csv.
Commits 82edfdc and 7274a2d then moved the router's own check and layer command
into a layout hook. A rebuild from the floorplan gave build/flow/eco.def and
final.def with the same SHA-256 as before (eaa4bd5a and a5ea281b), so the layout
is the same.

==========================  ======  ==============================================
check                       result  figure
==========================  ======  ==============================================
slack                       PASS    setup +0.972 ns, hold +0.083 ns, TNS 0
power, ir                   PASS    125.98 mW at tt (SRAMs 67.82, an estimate); drop
                                    0.718% on VDD, 0.706% on VSS
drc, lvs, routing, antenna  PASS    0 DRC markers, LVS clean, 0 router violations
frozen                      PASS    9 cells moved, 79 nets rerouted, 0 cells added,
                                    removed or resized
clocks, electrical          PASS    clock skew 0.296 ns, clock slew 101 ps
==========================  ======  ==============================================

The project's layout checks on L12 all pass but the trunk report, each also on
its seeded fault. The clock report gives clk insertion 3.271, 1.761 and 1.219 ns
and skew 0.324, 0.164 and 0.118 ns at ss, tt and ff (3.340, 1.800 and 1.243 ns,
0.331, 0.175 and 0.125 ns on L11 with the same script). check_routing finds every
signal wire on met1 to met4.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on commit b039598 in
the same clone and build, reran the stages from the clock tree to the trunk ECO
for the changed flow files, which wrote the same final.def (a5ea281b), and gave
``SIGNOFF PASS`` with the release bars, 31 checks passed, lock, record and
frozen among them (35 minutes). The layout checks failed on the trunk report
alone, as above.

``make handoff`` on commit 7274a2d with the same layout passed. The timing model
check held all six models within tolerance, the worst at ss 0.076 ns pessimistic
(hold at ``desc_tready``). Against the views that commit 77fdaf9 rebuilds for
release 1.0, the abstract's pins, size and origin and the pin order file are the
same. The abstract's obstructions, the GDS, the netlist's filler and decap cells,
the parasitics and the timing models changed. Each constraints view differs only
in the register named as reference pin.

Release 1.0 still builds: commit 77fdaf9 in its own clone and build folder
rebuilt L11 (final.def SHA-256 eaa4bd5a, the same as the 1.1 flow's eco.def) and
its hand-off.

Notes
-----

The net ``net1396`` climbed to met5 once when the router could use it, since
its old track was taken by a trunk's grown shape. The rerouting now stops at
met4, which is safe because every trunk is held as special wire then.
