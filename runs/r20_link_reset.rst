r20: link reset at the clock edges, layout L20
==============================================

Both link reset synchronizers cleared at once on ``rst_n & ring_rst_n``, so a
port reset alone cleared the register copies and the crossing FIFO between the
clock edges of logic that the other reset leaves running. This record covers the
read cuts that show it in simulation, the reset crossing check that shows it in
the synthesized netlist, the change, and layout L20 of the changed RTL. Release
1.4 stays the release, and release 2.0 is not signed off.

The fault
---------

A register read whose bytes pass back to back, cut by ``rst_n`` alone between
two of its bytes, returned the cleared ring copy's bytes. The bench's new read
cuts (last phase of ``test=reset_traffic``) on commit da71e79, before the
change, with ``signoff run signoff/bdet.toml --only design,bench``::

   read cut 0: rst_n falls 2 ns after the edge that takes byte 1, which is 2.89 ns after a clk edge
   BENCH FAIL cycle 173960 time 2174494142: ring byte 2 returned 10, expected 3c (input 0f)

MIN_FLOOR holds 0x5a3c there, and 0x10 is the low byte of its reset value. The
other 11 runs passed.

The same cause gives races that a simulation resolves one way. ``make
reset-check`` (scripts/reset_crossings.py) lists every flip-flop that one set of
port resets clears at once and whose output reaches, through logic, a register,
clock gate or SRAM port that is not cleared by all of those resets. On the
netlist synthesized from da71e79::

   reset-check: FAIL 691 same-clock hazards in 21 register groups (691 unwaived), 170 crossings (0 unwaived), 0 stale waivers, 142260 safe pairs, 3 s

==================================================  =====
source group, cleared by rst_n and ring_rst_n        pairs
==================================================  =====
u_core_regs.u_registers (the core's copy)            501
u_core_regs.entry_valid                              17
u_ring.u_registers (the ring node's copy)            46
u_ring_fifo pointers and their synchronizers         120
u_link_reset_core, u_link_reset_ring                 7
==================================================  =====

The sinks are the hop input, the sequencer, the refine unit, the feeder, the
preamble port and the ring node's ``ring_out_data``, ``acting_read`` and
``acting_write``, for example::

   u_core_regs.u_registers.carrier_enable[0-7] {ring_rst_n, rst_n} -> u_hop_input.write_slot {rst_n} (clk), 8 pairs
   u_link_reset_ring.second_stage {ring_rst_n, rst_n} -> u_ring.acting_read {ring_rst_n} (ring_clk), 1 pair

The change
----------

Commit ed6fbec gives each domain a link reset synchronizer of its own kind
(bdet_link_reset_sync). It clears at once with its own domain's port reset and
takes the other port reset through its two flip-flops, so the link reset
reaches running logic at that logic's clock edge. The ring node qualifies its
read and write actions with the link reset. After ``rst_n`` falls alone, the
node handles bytes as before through the second ``ring_clk`` edge that samples
``rst_n`` low, and from the third a header to this node fails and a read
passes its bytes unchanged (interface specification, Resets). The release edges
are unchanged.

A first version took the other domain's synchronized reset instead of the port,
which keeps every crossing register to register. It released the ring side's
link reset up to one ``clk`` cycle later, and after both resets released
together the first packet failed (``test=reset_traffic``: "packet in the first
ring_clk cycle after the reset returned status 10, expected done"), so it was
dropped. With the port at a data pin, the constraints time ``rst_n`` against
``ring_clk`` and ``ring_rst_n`` against ``clk`` with no external delay, since
the floorplan's check and sign-off's constrained check take a data pin reached
only from an unclocked port as unconstrained.

On the changed RTL all 12 bench runs pass (``--only design,bench``), and::

   reset-check: PASS 0 same-clock hazards in 0 register groups (0 unwaived), 170 crossings (0 unwaived), 0 stale waivers, 142961 safe pairs, 2 s

The 170 crossings are the Gray pointers into their synchronizers and the FIFO
words into the core's holding register, each waived in
scripts/reset_crossings.toml with its reason. ``make reset-check-bad`` clears
``u_seq.busy[0]`` with the ring reset in a copy of the netlist, and the check
fails on it as it must.

What the check leaves out: registers without a clear, clock gates and SRAM
ports are taken to belong to their clock's reset, and their contents are not
traced; only assertion is judged, not release; a crossing waiver matches by
name. What the bench leaves out: writes cut at the edges round the assertion,
and the core's copy clearing after ``ring_rst_n`` alone at a chosen ``clk``
edge, have no directed case.

Layout L20
----------

The changed RTL was laid out anew with the flow of commit f5b72a2 (``make gds``
from an empty build folder, about 13 minutes): layout L20, final.def SHA-256
e23f7895, cts.def a956abb2. Two flow changes came from its first runs:

* The tree stage stopped at its placement check, because the trunk cell
  placement had locked the window gate ``u_feeder.u_window_gate`` against the
  tie cell of spare group 50, whose padding it did not hold. The trunk
  placement now keeps the padding of padded cells (commit 5617712).
* At global route the repair priced a new buffer's net before the incremental
  route took it round the congested channel at x 1842 um (0.462 pF on an inv_2,
  130 um apart), and the path into ``u_hop_input.ready`` came out at -0.989 ns.
  A second round of repair after the incremental route gives +0.643 ns
  (commit f5b72a2); it runs only when the first leaves a path below the floor.

``signoff run signoff/bdet.toml -j 8 --out build/signoff-l20`` on L20::

   FAIL  electrical   17 of 19 items passed, 273 s
           fail slew/func/ss_100C_1v60: 63 pins over; worst ANTENNA_996/DIODE 1.226 ns (at most 0.75), load_slew30079/A 1.226 ns (at most 0.75)
   FAIL  clocks       14 of 16 items passed, 390 s
           fail slew/func/tt_025C_1v80: 177.22 ps (at most 150), u_hop_input.u_hopbuf.port1_address[7]$_DFF_P_/CLK; 9 of 7369 pins over
   PASS  mutants      2 of 2 items passed, 840 s
   PASS  lvs          11 of 11 items passed, 930 s
   FAIL  record       10 of 17 items passed, 0 s
   figures: ... cell_area_um2=4.8634e+05 wire_length_um=2.7477e+06 power_mw=106.54 period_ns=12.5 setup_slack_ns=0.086222 hold_slack_ns=0.063895
   SIGNOFF FAIL bdet (not signed off): 28 passed; failed: clocks, electrical, record; not applicable: rebuilt, levels, faults

Bench, gate simulation of the synthesized and final netlists, coverage (949 of
950 lines, 440 of 442 branches), mutants (28 of 30 caught over all modules and
18 of 20 in control logic, the survivors of r19 less the floor_base draw),
equivalence, DRC, LVS, antennas, IR drop and every goal pass, with power
106.54 mW (L19e: 106.62 mW). Sign-off's clock_latency_ns is 3.40 and
clock_skew_ns 0.41.

Two sign-off checks fail that passed on L19e, and both come from the new
placement, not from the change:

* Electrical: 63 pins over the slew limit at ss. The global route of L20 ran
  round a congested channel between the macro rows (gcells at x 1842 um, 21 to
  25 wires on 13 to 17 tracks), and its timing at global route was -1.554 ns
  against +0.132 ns on L19e, with pins up to 3.69 ns of slew. The ECO stage's
  repair found 140 slew faults and placed its repeaters up to 1,121 um from
  their wires ("Room is short"), and long nets such as ``net28801`` (1,481 um,
  buf_4) stay over the limit. Setup slack fell to +0.086 ns with them.
* Clocks: the hop buffer's port 1 has one leaf that takes 5 capture
  flip-flops on the north face and 4 address flip-flops on the south face,
  1,153 um of wire from the west face, with 0.177 ns edges at tt.

Project clock report on the routed L20 (``make clock-report``)::

   clock_report: clk       7109 pins, latency 2.909 to 3.838 ns, skew late 0.445 early 0.381 ns   (ss_100C_1v60)
   clock_report: clk       7109 pins, latency 1.640 to 2.046 ns, skew late 0.233 early 0.211 ns   (tt_025C_1v80)
   clock_report: clk       7109 pins, latency 1.128 to 1.390 ns, skew late 0.143 early 0.130 ns   (ff_n40C_1v95)

Skew now meets 0.6 ns at every corner, and insertion at ss is 3.838 ns against
3.5 ns (L19e: 4.362 and 0.885 ns). ``make layout-checks`` fails
clock-report-placed and clock-report (insertion at ss, and the leaf above),
clock-report-bad (its seed needs a layout that passes), spare-map-routed (19
cells out of reach, up to 401.8 um), trunk-drawn-check (8 router violations on
the drawn trunks, 0 parts open) and trunk-drawn-faults-bad (its seed needs a
count of 0). The final trunk report passes on 338 trunk nets.

Trials that did not become the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trial below was built from the tree stage or placement of L20 with one
change, and judged at global route or at the final stage.

==========================================  ===============================================================
change                                      result
==========================================  ===============================================================
SRAM leaves split where the next load lies  the hop buffer's port 1 on 6 leaves; the tree stage built every
more than 150 um along the outline          trunk anew, and the final stage stopped on 2 antenna faults of
                                            drawn trunks (clknet_2_1_0_clk_spine1_out, met4 ratio 406
                                            against 400, and clknet_leaf_14_clk_spine1_out, 550)
the same, with the fill taken out during    the repair still found room short (17,149 um2), repeaters up
the ECO stage's repair                      to 969.7 um away; the final stage stopped on 1 antenna fault
placement density 0.50 (0.60)               +0.221 ns at global route and no overflowing gcell edge; the
                                            trunk drawing left 1 part open and detailed routing 435
                                            antenna faults, of which the final stage found 15
a site of padding beside every cell in      +0.310 ns at global route; 3 drawn trunk parts open, 394
global placement                            antenna faults after detailed routing, 6 left at the final stage
==========================================  ===============================================================

The trunk drawing is where these layouts part from L19e: each new placement or
tree leaves drawn trunks open or over the antenna rule in new places, which the
stages after it cannot mend (trunk nets are dont_touch). That stays open with
the clock tree work of release 2.0 (design review rows 46 and 50).
