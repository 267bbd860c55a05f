Integration notes
=================

``bdet`` is a hard block for the demodulator chip, which carries eight
instances, one per carrier group. This page lists what you need when you place
and connect it. The port timing, the ring protocol and the registers are in the
interface specification.

Views
-----

=====================  ==============================================  ==========================
view                   file after ``make handoff``                     note
=====================  ==============================================  ==========================
GDS                    build/handoff/bdet.gds                          pin shapes on datatype 16 and 20
abstract LEF           build/handoff/bdet.lef                          supply pins on met5 at the west and east edges
timing models          build/handoff/bdet_CORNER.lib                   functional mode
                       build/handoff/bdet_shift_CORNER.lib             scan shift mode
netlist                build/handoff/bdet.v                            routed
parasitics             build/handoff/bdet_CORNER.spef                  the kit's extraction rules
constraints            build/handoff/bdet_MODE_CORNER.sdc              func and shift, as read from constraints/
model constraints      build/handoff/bdet_model_CORNER.sdc             the same without driving cells, from which
                       build/handoff/bdet_model_shift_CORNER.sdc       the models are written
pin order              build/handoff/bdet_pins.csv                     from flow/pins.csv
=====================  ==============================================  ==========================

Release 1.4's views come from its own commit (f0e64f6), where ``make
eco-handoff`` writes them into build/eco/handoff. On main, ``make handoff``
writes the views of the layout under work for release 2.0, which is not signed
off; use release 1.4's views until release 2.0 is. Release 2.0 keeps the pins,
pin order, outline and macro placement, so what the chip will see change is the
power (106.62 mW on the workload at the typical corner against 126.13 mW, run
r21) and the timing models.

CORNER is ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95. The hand-off checks that
every view loads in OpenSTA or OpenROAD, that the models have the netlist's
ports, and that the pin order file equals flow/pins.csv, follows the pin order
table of the interface specification and matches the pin positions in the
abstract.

Timing models
~~~~~~~~~~~~~

Each model is written in a separate run of the timing tool from the routed layout, the
corner's parasitics and the mode's model constraints. The models carry the
grade's derates, so the slow-corner models are the aged ones. Setup and hold
checks come out of the writer with the derates. Its clock-to-output arcs come
out without them, so each of those tables is scaled by the ratio of its port's
derated to underated arrival, measured in the same run. The log of each
model step lists these factors. Clock tree path arcs stay underated, because
the chip's tree builder balances against underated delays. Where the chip is
timed with ideal clocks, OpenSTA takes the clock tree path off each
clock-to-output arc, and the underated figure keeps the result pessimistic.

Because the models are aged already, the chip must not derate the ``bdet``
cells again. Give them a cell derate of 1.0, early and late (for example
``set_timing_derate -late -cell_delay 1.0 [get_lib_cells bdet*/bdet]``).

``rst_n`` and ``ring_rst_n`` are bounded by ``set_max_delay
-ignore_clock_latency`` in the block, and so are the scan inputs in functional
mode. Their setup arcs hold the delay to the reset synchronizers (or first scan
flip-flops) plus the recovery or setup time, without clock latency. Time them
in the chip with a ``set_max_delay -ignore_clock_latency`` as well. Each reset
also reaches the data pin of the other domain's link reset synchronizer, so the
block times ``rst_n`` against ``ring_clk`` and ``ring_rst_n`` against ``clk``
with no external delay, and keeps a hold check at that synchronizer alone. On
layout L21, and on main's layout L22, whose clock room stage leaves those paths
and the clock to those synchronizers as they were, delay cells ahead of them
hold that check: the earliest arrival at the first stage is 4.31 ns after the
``ring_rst_n`` pin and 2.74 ns after the ``rst_n`` pin at ss_100C_1v60, and
1.55 and 0.98 ns at ff_n40C_1v95 (run r21). The functional models keep the
clock latency in the ``scan_out`` arcs, which makes them pessimistic against
the functional bound on those outputs.

``scan_en`` and ``scan_mode`` carry no arcs in either model, because each mode
holds them constant.

``make timing-model-check``, which ``make handoff`` runs, holds every model to
the block. It times the routed block in OpenSTA with the grade's derates, the
hand-off parasitics and the model constraints, and times the model in a top of
its own with the same constraints. For every port it compares each
clock-to-output delay and each setup and hold check, and it fails where a port
or an arc is missing on one side. A model may be at most 0.020 ns optimistic,
which is small against the hold uncertainty of 0.05 ns, and at most 0.150 ns
pessimistic. The writer's timer finds somewhat shorter early delays than
OpenSTA through some cells, which makes the hold checks of the models slightly
pessimistic. build/handoff/model_check/MODE_CORNER.pass gives the worst
difference of each kind. ``make timing-model-check-bad`` shows that the check
rejects the slow functional model as the writer gives it, without the derates
in its arcs.

Scan shift needs a model of its own. In shift mode ``scan_en`` and
``scan_mode`` are high, both clocks run at 20 MHz and the scan ports have 10 ns
each way. The functional mode gives the scan inputs only a bound and no hold
check. With the block's clock insertion delay, scan data must stay at
``scan_in`` for several nanoseconds after ``clk`` or ``ring_clk`` reaches the
pin at the slow corner. Only the shift model shows this to the chip, so use it
in the chip's shift mode.

The figures on this page come from release 1.4 (run r18) unless a line names an earlier release.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 (layout L18) is a metal-only revision of release 1.3. It holds a
carrier's noise floor over a detected hop and the carrier's next hop when
PEAK_MEAN is 32 or more (the specification, Floor hold). With PEAK_MEAN below 32
the block behaves as release 1.3. The chip sees:

* The same base layers. No cell is added, removed, moved or resized, and fill
  is unchanged. 12 spare cells of groups g011, g012, g018 and g019 are wired in,
  and doc/spare_groups.csv still lists the groups' boxes.
* New masks mcon, met1, via, met2, via2 and met3, on the 26 nets that the change
  routes again. li1, via3, met4, via4 and met5 are those of release 1.3, the
  clock trunks and the power grid included.
* The same abstract pin shapes and antenna figures, size and origin, and the same
  pin order file. The abstract's obstructions, the GDS, the netlist, the SPEF and
  the timing models change with the wiring, and each constraints view differs
  only in the register named as the reference pin of the port budgets.
* Descriptors that differ from release 1.3's where a floor is held: a weak burst
  after a strong one is found that release 1.3 missed, and a peak at the window
  seam after strong bursts is refined from the kept magnitude. Beside +12 dB
  bursts the held floor also lets through descriptors that are not bursts of
  their own (the specification, Known limits of the floor hold).

Setup slack at the slow corner is +0.907 ns and the worst hold slack +0.024 ns,
power is 126.13 mW and the IR drop 0.716 %, as in release 1.3 (run r18). The
timing model check passes on all six models, with the worst difference 0.077 ns
pessimistic at the slow corner (hold at ``desc_tready``).

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 (layout L17) adds spare
cell groups (Spare cells, below) to release 1.2's RTL, pins, outline, macro
placement and power grid. The abstract's pin shapes, its size and origin and the
pin order file are those of release 1.2. The changes are:

* 115 spare groups, 1,725 cells and 24,749 um2, fixed in the base layers.
* The clock tree. It is built again with room near the groups for their
  flip-flops: insertion from the ``clk`` pin is 3.044 ns at the slow corner
  (release 1.2: 3.156 ns) and skew 0.501 ns (0.347 ns), and 34 leaves drive
  nothing until a change uses them. The trunks number 157 (160).
* The standard-cell placement, timing repair, scan order, fill and all routing.
  The netlist's logic is the same, and it gains the spare cells, with other
  buffers, tree cells, fill and decap.
* The antenna figures in 70 of the abstract's PIN sections, which follow the
  wiring behind the pins, the abstract's obstructions, the GDS, the SPEF and the
  timing models follow from that. Each constraints view differs from release 1.2
  only in the register named as the reference pin of the port budgets.

Setup slack at the slow corner is +0.907 ns and the worst hold slack
+0.024 ns, against +0.911 and +0.074 ns in release 1.2; power is
126.13 mW (125.67 mW) and the IR drop 0.716 % (run r17). The timing
model check passes on all six models, with the worst difference at the slow
corner 0.077 ns pessimistic (hold at ``desc_tready``).

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is a new layout of the same RTL, pins, outline and macro placement.
Its clock cells are placed so that every clock trunk runs on met4 and met5 at
double width and spacing. The abstract's pin shapes, its size and origin, the
pin order file and the outline are those of release 1.1, and the floorplan,
placement and scan order are unchanged. The changes are:

* The clock tree. 143 of the 535 clock cells of the trunks moved by up to 40 um
  along their rows or up to three rows across, and each clock gate's inverter now
  stands in the row above or below the gate. Insertion from the ``clk`` pin fell
  by 0.05 to 0.12 ns and skew rose by about 0.02 ns at each corner.
* The standard-cell placement around them, timing repair, fill and all routing.
  The netlist's logic is the same, and its buffers, fill and decap differ.
* The antenna figures in 72 of the abstract's PIN sections, which follow the
  wiring behind the pins, the abstract's obstructions, the GDS, the SPEF and the
  timing models follow from that. Each constraints view differs from release 1.1
  only in the register named as the reference pin of the port budgets.

Setup slack at the slow corner is 0.060 ns smaller (+0.911 ns) and hold slack
at the fast corner 0.009 ns smaller (+0.074 ns) than in release 1.1 (run r16).
The timing model check passes on all six models of release 1.2, with the worst
difference at the slow corner 0.076 ns pessimistic (hold at ``desc_tready``).

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 changes the clock trunks of the routed layout and nothing that the
chip connects to. The abstract's pin shapes, its size and origin, the pin order
file and the outline are those of release 1.0, and so are the logic, the netlist's
connections and the clock tree's cells. The changes are:

* Clock trunk metal. Trunk wire that came nearer than twice the layer's spacing
  to the grid, a macro or another trunk was redrawn, and 46 signal nets beside the
  trunks were routed again on met1 to met4. Every trunk shape on met4 and met5 now
  keeps twice the layer's spacing from every other net.
* Nine clock cells (four clock gates, three inverters, an SRAM leaf and a clock
  buffer) moved by up to 16.1 um along their rows or up to three rows across, and
  the filler and decap cells around them changed. Run r15 lists them.
* The obstructions of the abstract, the GDS, the netlist (its filler and decap
  cells), the parasitics and the timing models follow from that. Each constraints
  view differs from release 1.0 only in the register named as the reference pin
  of the port budgets, which is chosen near the mean clock arrival.

The timing model check passes on all six models of release 1.1, with the worst
difference at the slow corner 0.076 ns pessimistic (hold at ``desc_tready``), as
in release 1.0.

Clocks and resets
-----------------

* Drive ``clk`` at 80 MHz with a high time of 45% to 55% of the period. The SRAM
  read paths are half-cycle paths from the falling edge, and the constraints time
  them with the latest permitted falling edge (6.875 ns), so a clock inside that
  range needs no further check at the chip.
* ``ring_clk`` runs at 25 MHz and may have any phase against ``clk``.
* The block's clock insertion delay from the ``clk`` pin is at most 3.156 ns at
  ss_100C_1v60, 1.698 ns at tt_025C_1v80 and 1.175 ns at ff_n40C_1v95, and from the
  ``ring_clk`` pin 1.710 ns at ss_100C_1v60, with the grade's derates (run r16). Every budget at the ports counts from
  the mean clock arrival at the block's registers, so the chip's tree should
  balance the block's ``clk`` pin against its own registers with that delay.
* Both resets may be asserted asynchronously. Hold each for at least 3
  ``ring_clk`` cycles (120 ns, about 10 ``clk`` cycles) with both clocks running.
* A core reset alone clears the core and both register copies, keeps the
  preamble memory, and leaves the ring passing packets, which fail at this node
  from the third ``ring_clk`` edge that samples ``rst_n`` low until the release
  has passed the ring-side synchronizer. A ring reset alone
  clears the ring node and both register copies, which disables every carrier.
  The interface specification gives each case in its Resets section.
* Release a ring reset to every node of the ring in the same cycle, because a
  node ignores ring bytes for two cycles after its release.

Pins
----

The data interfaces sit on the south edge, west to east in the order of the
channelizer and the demodulator bank: the hop input (positions 1 to 39), then
the descriptor output (40 to 105). Clocks, resets, the register ring and the
scan ports sit on the west edge, south to north, starting with ``clk`` near the
middle of the edge. The interface specification lists the order in its Pin
order section, and build/handoff/bdet_pins.csv gives each pin's edge, position
and layer (met2 on the south edge, met3 on the west edge).

Register ring
-------------

The ring is daisy-chained through the eight instances. The host addresses the
n-th instance along the chain with a hop count of n. Each node adds one
``ring_clk`` cycle of latency. A packet that comes back with status 00 reached
no node.

Power
-----

The supply enters at both ends of every met5 strap, on the west and east edges
(signoff/bdet.power.toml lists the points). Connect the chip's grid there. The
figures below are from run r16.

=================================  =====================================================
figure                             value
=================================  =====================================================
power at the workload, tt          125.7 mW, of which the SRAMs 67.8 mW (an estimate)
static IR drop, VDD and VSS        0.716% (12.9 mV) and 0.703% (12.7 mV) of the supply
block's share of the drop budget   2% on each rail, counting 5 mW in each SRAM
=================================  =====================================================

The drop is the block's own, from its feed points. The drop across the chip's
grid up to those points adds to it, so the chip must keep its own share within
what its budget leaves after the block's 2%. The power figure takes its
switching activity from the testbench's sustained workload, all eight carriers
at 2.3 Msps. The SRAM figures come from the kit's typical view and are estimates.

Test
----

Every flip-flop is a scan flip-flop. Nine scan chains run from ``scan_in`` to
``scan_out``: chains 0 to 7 on ``clk`` (878 or 879 flip-flops each) and chain 8
on ``ring_clk`` (273 flip-flops). Hold ``scan_mode`` high during test, which
keeps every internal reset inactive. ``scan_en`` selects shift, and the clock
gates pass the clock while it is high. Both clocks run at 20 MHz in shift mode.
Use the shift-mode models for the chip's shift timing.

Spare cells
-----------

Release 1.2 has no spare cells. The base layers of release 1.3 carry 115 spare
groups for functional changes in metal only. Release 1.4 uses 12 of their cells
(below), and the rest stay tied.
In this kit every cell pin is on li1, so a metal-only change may alter mcon and
every layer above it; li1 and the layers below stay. A spare output has no mcon
yet, and the change adds one.

* **Names.** Every spare instance is ``spare_gNNN_<cell><n>``, with NNN from 000
  to 114; ``spare_`` finds them all. doc/spare_groups.csv, which ``make
  spare-list`` writes from the routed layout, gives each group's box.
* **Mix.** A group is 15 cells, 215.2 um2: two sdfrtp_1 (``dff0``, ``dff1``), two
  nand2_2, two nor2_4, two inv_2, one each of mux2_2, xor2_4, xnor2_4, a21oi_4,
  o21ai_4 and buf_4, and the conb_1 ``tie0`` that ties the group's inputs. In all,
  1,725 cells and 24,749 um2.
* **Where.** One group stands at the centroid of the logic cells of each 150 um
  tile that holds at least 50 of them (65 groups), and 50 more stand where logic
  cells or port pins were still over 180 um from a group. On the routed layout
  every logic cell, repair and clock buffers included, lies within 173.5 um
  (Manhattan) of a group.
* **Ties.** Each input is on the group's own tie nets (``spare_gNNN_lo`` and
  ``spare_gNNN_hi``): D, SCD, SCE, CLK and the gate inputs low, RESET_B high.
  Every output is open, and every spare cell is fixed. A change lifts the inputs
  that it uses off the tie nets.
* **Drive.** Each spare gate drives 200 um of met1 to met3 within the 0.75 ns
  transition limit at the slow corner. That holds for spare outputs only: a tap
  on an existing net adds its wire to that net's driver, which a metal-only
  change cannot resize, so take taps from drivers of nand2_1 or flip-flop
  strength or stronger, or from the driver's inputs.
* **Clock.** A spare flip-flop takes its clock from a ``clk`` leaf net, after the
  last buffer level, never from a trunk (the met4 and met5 nets above the
  leaves), since a load there moves the arrival at every leaf below. Each group
  has a ``clk`` leaf within 100 um whose clock pins stay within the limits at
  every corner with both of its flip-flops on it; the group map
  (``make spare-map-routed``) names that leaf for each group. 34 clkbuf_16 leaves
  drive nothing until a change uses them: 28 that the tree builder made for the
  groups with no register near, and 6 added beside groups (``room_leaf_gNNN``).
  They toggle with the clock, and their power is in the block's figure. Time the change
  again: the new flip-flop's arrival is that of its leaf. On main's layout L22,
  8 of its room leaves hang on two clkbuf_16 drivers of their own
  (``room_driver0`` and ``room_driver1``), each on the parent net of the leaves'
  former driver, so those leaves stay at their level of the tree while their
  former nets keep within the 0.40 ns clock-path slew limit (run r22).
* **Used in release 1.4.** The floor hold uses spare_g018_buf0, aoi0 and xor0;
  spare_g012_oai0, aoi0, inv1, nor0 and nor1; spare_g019_oai0, nor0 and xor0;
  and spare_g011_nand1. A nor2 with its B input left on the tie low serves as an
  inverter. No spare flip-flop is used.
* **Scan.** The spare flip-flops are on no scan chain. A change that uses one
  leaves it off the chains, or stitches it in by hand.

Hand-off files
--------------

``make handoff`` writes every view into build/handoff from the routed design
that the sign-off run judged (build/flow/final.def and final.odb), and
``make signoff`` rebuilds that design from the committed files. Run both from
the same commit. For release 1.4, run ``make eco-handoff`` at f0e64f6, which
writes the same views of the changed layout (build/eco/flow) into
build/eco/handoff.

=======================  ================================================================
file                     written from
=======================  ================================================================
bdet.gds                 the final GDS of ``make signoff``, with pin labels
bdet.lef                 an abstract of the routed design
bdet.v                   the routed netlist
bdet_CORNER.spef         extraction of the routed design with the kit's rules for the corner
bdet_MODE_CORNER.sdc     the project's constraints for the mode and corner
bdet_CORNER.lib          a timing model per corner and mode, each in a separate tool run
bdet_pins.csv            flow/pins.csv
bdet.sha256              checksums of the views and of the layout they were written from
=======================  ================================================================

Known risks
-----------

* The SRAM timing rests on the kit's typical view with a derate of about 1.31 at
  the slow corner. The kit's 100 C sibling view is not used, because it gives a
  read about 13 times its 25 C view and disagrees with the other views.
* Each SRAM port's clock pin and its read-data capture flip-flops hang on
  sibling leaves of one parent beside that face, so their skew stays small
  whatever the chip's tree does.
