Design review
=============

The first set of findings comes from a review of the plan against the
requirements, the second from cases worked through later. Each row gives the failing case that was
shown, its severity, what changed in the specification, and the test or run that
covers it. A covering entry names a bench run (``test=NAME``) or a sign-off check.
A row that says open is not yet covered by a passing run.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - #
     - failing case
     - severity
     - fix
     - covering test or run
   * - 1
     - A free-running 256-cycle frame counter takes 18 x 256 = 4,608 cycles a hop. A single
       mode bit flipped when a forward frame enters corrupts the tail of the +7 inverse frame.
     - high
     - Each frame carries a tag through the engine and may start on any cycle. The schedule
       is given cycle by cycle with a 40-cycle budget (Sequencer, Schedule).
     - ``test=cases`` with frame_gaps (engine gaps of 0, 1, 9 and 285 cycles and an inverse
       frame followed by a forward one); ``test=workload``, hop_cycles 4376 (r07).
   * - 2
     - After reset, an enable or a dropped hop the feeder reads unwritten history, so the
       map, peak and descriptor go unknown. A floor that starts at zero gives false detections.
     - high
     - History-valid bit per carrier with zeros for the old half. Such a hop sends nothing
       and leaves the floor. The floor is seeded from the first eligible map, with MIN_FLOOR.
     - ``test=cases`` with first_hop (after reset, re-enable and a dropped hop, all-quiet
       carrier); ``make xcheck`` (r08).
   * - 3
     - A peak at delay 127 needs lag 128, and one at hypothesis +7 needs row 15, which
       does not exist.
     - medium
     - Lag 128 is stored for refinement. At hypothesis -7 or +7 the Doppler fraction is 0
       and the Doppler-edge flag is set.
     - ``test=cases`` with edges (delays 0, 1, 126, 127 and hypotheses -7, -6, +6, +7).
   * - 4
     - A burst at delay 127.5 clears the threshold in two windows and gives two descriptors,
       and its negative fraction at delay 0 did not fit an unsigned field.
     - medium
     - Seam rule with per-carrier state (Seam rule). Both fractions are signed.
     - ``test=cases`` with seam (delays 126 to 129 across the seam, descriptors counted).
   * - 5
     - A bit-reversed first inverse read gives a wrong transform, and overlapping it saves at
       most 30 cycles.
     - medium
     - Withdrawn. The first inverse frame waits until the spectrum is complete.
     - Schedule in the specification; ``test=workload``, hop_cycles 4376 (r07).
   * - 6
     - A preamble reload takes about 3,300 core cycles, so the 15 frames of a hop mix old
       and new bins, and a write collides with a read of its bin on most reloads.
     - medium
     - A hop that overlaps a preamble write or PRE_UPDATE is tainted and sends nothing. A
       colliding write is held one cycle.
     - ``test=cases`` with preamble_reload.
   * - 7
     - With the core in reset the ring loses writes silently. A ring reset during a crossing
       writes mixed bits. A four-phase handshake cannot keep up with the ring.
     - high
     - Gray-pointer FIFO whose entries have no reset. The link reset clears both sides and
       both register copies. Packets fail while the core is in reset.
     - ``test=reset_crossing`` in five runs, each with a reset just before byte 5 of a ring
       write and in each of the next 8 clk cycles (ring or core reset with a register write,
       ring, core or both with a preamble write), and ``test=reset_traffic`` (core reset alone
       in traffic).
   * - 8
     - Per-bit synchronizers can show a span change from 3 to 4 as 7 or 0.
     - medium
     - Each register crosses as one FIFO word and is latched per hop at the forward frame.
     - ``test=cases`` with settings (SPAN, THRESHOLD and MIN_FLOOR changed in traffic).
   * - 9
     - The SRAM address and write-mask pins (addr0, addr1, wmask0) carry a 0.04 ns slew
       limit that no cell meets.
     - high
     - A buffer at each pin after hold fixing. The pins are listed with that reason and held
       to the constraints' 0.75 ns.
     - Sign-off electrical check at every corner: passes in the whole run (r11).
   * - 10
     - The clock-pin slew limit of 0.15 ns at the typical corner binds the tree, and seven
       levels take about 3.26 ns of the 3.5 ns insertion with the slow derate.
     - medium
     - Root near the core centre fed by one met5 run, skew and insertion measured at every
       corner with the derates. The seven-level cap was withdrawn in the revised clock plan
       (rows 19 to 21).
     - Sign-off clocks check and ``make clock-report`` at three corners (r12 to r14).
   * - 11
     - 20% of the shift period gives the ring ports 10 ns, below their 16 ns.
     - medium
     - Functional ports keep their budgets in both modes, and scan ports get 10 ns in shift.
     - Sign-off sdc check in both modes, ``signoff run --early`` in CI (r06).
   * - 12
     - The typical SRAM view covers process only, and the sibling views add voltage and a
       suspect 100 C read, which would break the half-cycle read.
     - medium
     - The grade adds the voltage factor and aging (about 1.31 late). The tolerated factor is
       given by r02, and SRAM figures are estimates.
     - Read-path slack at the slow corner: 3.14 ns, a tolerated factor of about 8.4 (r02).
   * - 13
     - met5 runs east to west, so supply cannot enter on met5 at the north and south edges.
     - medium
     - Supply pins at both ends of every met5 strap on the west and east edges, with the
       sign-off sources at those points.
     - Floorplan and feed-point checks in CI; sign-off ir check with those sources, 0.673% on
       VDD and 0.659% on VSS (r11).
   * - 14
     - With a small FIFO and no stall path, holding ``desc_tready`` low drops descriptors.
     - medium
     - A hop starts only when a FIFO entry is free for it, and back-pressure reaches
       ``hop_tready``.
     - ``test=cases`` with backpressure (``desc_tready`` low for 15,000 cycles).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - #
     - failing case
     - severity
     - fix
     - covering test or run
   * - 15
     - A strong burst's payload raises the whole map, so its peak clears a floor that has
       not caught up, and each payload hop sends a false descriptor.
     - high
     - The peak must also exceed PEAK_MEAN eighths of its own map's mean (Noise floor and
       threshold).
     - ``test=cases`` with payload_mean (payload reported with PEAK_MEAN 0, rejected at 40).
   * - 16
     - PRE_UPDATE set and a few bins written after a hop's start, then a long pause. The hop
       mixes bins and still sends a descriptor.
     - high
     - A hop is tainted by PRE_UPDATE or a write at any cycle from its forward-frame start
       to its last preamble read.
     - ``test=cases`` with preamble_reload (a load in two pieces with a pause).
   * - 17
     - A clock with a 55% high time moves the falling edge to 6.875 ns, and the half-cycle SRAM
       read loses 0.625 ns that sign-off at 50% does not see.
     - medium
     - The interface allows 45% to 55% high time, and the constraints time ``clk`` with its
       latest falling edge.
     - Sign-off slack with the 55% waveform in both modes at every corner (r11).
   * - 18
     - A longer preamble doubles the map's noise level, while the floor from the old preamble
       stays, so noise alone clears the threshold after a reload.
     - high
     - Every floor becomes invalid when a preamble write is applied or PRE_UPDATE is set, and
       is seeded again from its carrier's next eligible hop.
     - ``test=cases`` with preamble_reload (floors seeded again, no false descriptor).

Review of the revised clock plan
--------------------------------

The revised clocking was worked through against the measured figures of the
seven-level trees. The stage delays of the first case come from the kit's
slow-corner Liberty tables with the aged derate.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - #
     - failing case
     - severity
     - fix
     - covering test or run
   * - 19
     - A trunk of clkbuf_16 needs about ten levels within 0.15 pF from the west pin to the
       farthest leaf, and gives about 4.2 ns of insertion ungated and 4.9 ns gated at the
       aged slow corner, over 3.5 ns. The early and late derates alone take 0.27 to 0.36 ns
       of the 0.6 ns skew.
     - high
     - The trunk from the pin to the root is a pair of clkinv_16, and the tree below it is
       built of clkinv_16 and clkbuf_16 with inverter SRAM and gate leaves (Clocking and
       resets).
     - ``make clock-report`` at three corners after the tree stage and after routing, with a
       per-stage table in r12, and the release run r14.
   * - 20
     - A clock gate's CLK pin is a clock pin, and a clkbuf_16 stage at 0.15 pF gives 0.166 ns
       at the typical corner.
     - low
     - Every stage that drives a clock pin stays at or below about 0.13 pF, and the tree's
       leaves aim at 0.16 ns edges at the slow corner.
     - Sign-off clocks check (clock-pin slew at the typical corner) and ``make clock-report``
       (r14).
   * - 21
     - A dual-port macro's write port and read port have their clock pins on opposite faces
       about 400 um apart, with met4 blocked over the macro, so one parent net runs about
       960 um round it (0.17 pF, 0.46 ns).
     - low
     - One parent for each port, beside that port's face, with the port's own leaves.
     - Sign-off clocks check, the half-cycle read slack at the slow corner in sign-off slack,
       and the SRAM leaf check of the layout flow (r14).

The same review found no failing case in the half-cycle read margin with the
skew between sibling leaves, hold at the slow corner across the root, wire
resistance on double-width met4 and met5, met5 over the macros, the enable
setup of the gates, shift mode or ``ring_clk``. Sign-off slack in both modes at
every corner and the clock report measure the timing they rest on (r14).

Review of the trunk-pin rule
----------------------------

Release 1.1 left 12 trunk width failures on 5 nets, where clock cells were packed
on either side of met4 straps. The revision gives every trunk pin room when the
clock cells are placed (Clocking and resets, Trunk pins). It was worked through
against release 1.1's run record, its trunk report totals, the grid and clock
settings and the kit's LEF rules.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - #
     - failing case
     - severity
     - fix
     - covering test or run
   * - 22
     - A clkbuf_16 whose input column lies 1.8 um from a strap's centre passes a 1.7 um
       half-band, but the via4 up to met5 has a 1.18 um met4 pad (0.8 um cut, 0.19 um
       enclosure), whose edge is then 0.41 um from the strap, under twice the met4
       spacing. Layout L11 shows exactly 0.410 um from a trunk to the grid on met4.
     - high
     - Column centres at least 2.0 um from a strap's centre, and the columns of different
       trunks within three rows at least 1.8 um apart, set when the clock cells are placed.
     - ``make -f flow.mk trunk-drawn-check`` on the drawn trunks and ``make trunk-report``
       on the routed layout, both with 0 spacing faults to the grid (r16).
   * - 23
     - A count of pins with a free column cannot see crossings. Three clock cells in rows
       r, r+1 and r+2 with trunk pins at one x each pass it, but the middle pin's met4 has
       no way up or down. A trunk within 6.4 um of a met5 strap's centre cannot climb
       where it stands, and six of the nine cells that release 1.1 moved were blocked by
       another trunk's met4 or via, not by a strap.
     - high
     - The rule is judged by the trunk report on the drawn trunks, before any signal is
       routed, at zero faults. While the trunks are drawn each column stands as a pad,
       grown along the column to where it can climb, so that no other trunk runs over it.
       No pin count is written.
     - ``make -f flow.mk trunk-drawn-check``: 0 width and 0 spacing faults, 0 router
       violations and no pin without a stack on the 160 drawn trunks (r16).
   * - 24
     - A met4 pitch of 81.6 um at today's offset leaves a north channel without a strap of
       one supply net, so its rows and taps lose one rail. The grid lays VSS at the offset
       and VDD half a pitch east, so the HIST channel (core x 685 to 741 um) loses VSS and
       the MAP channel (2521 to 2577 um) loses VDD, the reverse of the nets first named in
       this case. The drop alone does not show it.
     - low
     - The grid keeps its 40.8 um pitch. Pitch and offset are chosen together, and the
       floorplan check requires a strap of each net over every row segment in every gap
       between the north macros.
     - ``make check-floorplan`` (all three gaps pass) and ``make -f flow.mk
       check-floorplan-straps-bad`` (155 rows without VSS in HIST and 155 without VDD in
       MAP), in CI and the layout checks (r16).
   * - 25
     - The floorplan assumed about 50 mA. Release 1.0 drew about 70 mA (126 mW), so met5
       pitch over width must stay at or below about 36, not 50, to hold met5 to half of
       the drop budget. The grid has 25.5.
     - low
     - The floorplan section gives 70 mA and 36.
     - Sign-off ir check: 0.716% on VDD and 0.703% on VSS at 125.7 mW (r16).

The same cases found no failing case in the quoted figures of release 1.1, the
20.4 um strap spacing and the plain-wire band, the via3 and via4 pads inside the
trunk widths, five met5 trunk tracks between met5 straps, a clock gate's output
and its inverter's input on one met4 track one row apart, the insertion and skew
cost of small moves, the drop margin of a wider met4 pitch, or keeping the pins,
outline and macros while the tree and placement are rebuilt. The clock report and
sign-off's slack, clocks and ir checks measure what those rest on (r16).

Review of the spare cells
-------------------------

Release 1.3 adds groups of spare cells in the base layers (Spare cells). The
cases below were worked through against the kit's Liberty files and LEF, the
flow's wire figures and the clock plan. The drive and leaf figures come from
``scripts/spare_reach.tcl``. The group map, ``scripts/spare_map.tcl``, checks
the placed layout (``make spare-map-placed``) and the routed layout (``make
spare-map-routed``), and ``make spare-map-bad`` must fail on a seeded layout.
The group map ran on layout L15 (run r17), which is not released.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - #
     - failing case
     - severity
     - fix
     - covering test or run
   * - 26
     - A drive-1 xor2 driving 200 um of met1 to met3 and one nand2_1 input gives
       1.46 ns at ss_100C_1v60, and drive-2 xor2, a21oi and nor2 give 0.82 to 0.89 ns,
       over the 0.75 ns limit. The first figures (0.47 ns for xor2_4, about 30% margin)
       match met1's 0.172 fF/um. On met3's 0.215 fF/um the xnor2_4 keeps 21% and a
       spare flip-flop's Q 20%.
     - high
     - Drive 4 for xor2, xnor2, a21oi, o21ai and nor2, and drive 2 for nand2, inv and
       mux2. The drive table takes the highest resistance and capacitance per micron of
       met1 to met3 and inputs at their limits, and gives each cell's margin. Taps come
       only from drivers of nand2_1 or flip-flop strength, or from the driver's inputs.
     - ``scripts/spare_reach.tcl``, which fails when a spare cell exceeds 0.75 ns or a
       cell or transition table is missing from the Liberty file. Its table is in the
       specification.
   * - 27
     - A clkbuf_16 leaf built to 0.13 pF gives 0.143 ns at its clock pins at
       tt_025C_1v80. One spare flip-flop 50 um away takes them to 0.156 ns and two
       100 um away to 0.169 ns, over sign-off's 0.15 ns. A spare clock taken from a
       trunk moves the arrival at every leaf below it.
     - medium
     - A spare flip-flop takes its clock from a ``clk`` leaf only. Every group needs a
       leaf within 100 um that stays within the limits at every corner with two more
       flip-flops, which at the typical corner means at most about 0.110 pF of its own.
       The tree is built with two stand-in flip-flops at each group that has no
       register within 60 um, and a group still without a leaf pin within 60 um gets a
       leaf of its own.
     - ``scripts/spare_reach.tcl`` (leaf cases at three corners). The group map's leaf
       check, a ``clk`` leaf within 100 um of every group that stays within the limits
       at every corner with two more sdfrtp_1, on the routed layout. On L17 every
       group has one, worst headroom 0.036 ns at tt_025C_1v80 (r17).
   * - 28
     - A tile's centroid follows its cells, so in a tile whose cells crowd one corner it
       sits far from the opposite corner, up to 300 um away for a 150 um tile. A tile
       with fewer than 50 logic cells, in a channel or at a macro edge, gets no group at
       all. The tile rule alone leaves such cells beyond 200 um.
     - low
     - A second pass adds a group at the centroid of the logic cells still beyond
       200 um until none is left, and aims at 180 um over logic cells and port pins, because later stages add
       cells.
     - Group map reach check, every logic cell within 200 um of a group's centre on the
       placed and routed layouts, and the seeded ``make spare-map-bad``. On L17 both
       pass (173.5 um). On L15 the routed layout failed on two repair buffers added
       after placement (377.4 and 245.4 um), which L17's repair does not place; no
       rule keeps a later repair buffer in reach, so the routed map is the guard (r17).
   * - 29
     - Repair gives every tied input its own tie cell. A group's 34 tied inputs (32 low,
       2 high) then become 34 conb_1 cells, 48 cells a group instead of 15, and the
       group's ties are scattered.
     - medium
     - The conb_1 and both tie nets are dont_touch, and so are the spare gates. The
       spare flip-flops are not, because the tree builder stops on a dont_touch
       flip-flop.
     - Group map tie check, each group's 34 inputs on its own two tie nets from one
       conb_1 and none on a supply, on the placed and routed layouts. Passes on L17 (r17).
   * - 30
     - Every cell pin is on li1 and an open spare output has no mcon. A change that is
       held to met1 and above cannot connect a spare output at all.
     - low
     - Metal only is defined as mcon and every layer above it, so the change adds the
       output's mcon. Spare outputs stay unconnected in the layout.
     - Group map open-output check, every spare Q, X and Y without a net on the placed
       and routed layouts. Passes on L17 (r17).
   * - 31
     - Two stand-in flip-flops at every group, 230 in all, give the tree builder
       sinks in places with no register, and it deepens the ``clk`` tree from 10 to 12
       levels: insertion 3.546 ns at ss_100C_1v60 on L15, over 3.5 ns. Leaves added
       beside the groups after the tree is built instead unbalance it (0.867 ns of
       skew at the tree stage).
     - medium
     - Stand-ins only at the groups with no register within 60 um (30 of 115), since
       the leaves of the registers beside the other groups keep room without them.
     - ``make clock-report`` and the group map's leaf check on the routed layout. On
       L17 insertion is 3.044 ns and skew 0.501 ns at ss_100C_1v60, and every group
       has a leaf with room (r17, layouts y to ad).
   * - 32
     - A trunk antenna bridge whose vias stand off the run's centre line, with its
       met4 legs ending on the centre line, leaves the drawn trunk apart for the
       router (14 faults on clknet_4_5 of layout ac). The timing ECO's routing then
       routes that trunk again and the trunk ECO redraws its neighbour, on the
       clock branch of u_spectrum.u_spec's SRAM, whose data inputs missed hold by
       0.018 ns in sign-off; no layout check read the count.
     - medium
     - An off-centre bridge via joins its run by a short met4 jog, and the drawn-trunk
       check fails on any router violation of the drawn trunks.
     - ``make trunk-drawn-check`` (0 on L17, 14 on ac's log) and the seeded
       ``make trunk-drawn-faults-bad``; sign-off's slack check on L17 (r17).

Review of the floor hold
------------------------

Release 1.4 holds the floor over detected hops (Floor hold, in the
specification) as a metal-only change of release 1.3's layout. The plan was
worked through case by case before the model and the RTL were patched, and rows
37 to 39 come from the work that followed. The model figures are those of the
patched model test, and the layout figures those of the changed layout, L18
(run r18).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - #
     - failing case
     - severity
     - fix
     - covering test or run
   * - 33
     - At a PEAK_MEAN of 8 or less the map level is at most M, so every map passes the
       map-mean test. THRESHOLD 64, PEAK_MEAN 8, M 100 and F 1600: the noise rises to
       M 300, a map of noise peaks near 990 and is detected, the floor holds, and every
       later hop gives a false descriptor. Noise peaks at about 3.3 M, so multiples up
       to about 26 lock the same way on most hops.
     - high
     - The hold needs PEAK_MEAN 32 or more (any of bits 7 to 5). Below that the block
       behaves as release 1.3.
     - Model test: at PEAK_MEAN 8 and 31 every hop of a noise step with bursts
       equals release 1.3's model, and at PEAK_MEAN 40 one realization of a 10 dB
       noise step (seed 43) gives no descriptor while the floor follows it. On the
       model test's noise-step traffic with the step at hop 30 of 38 (seeds 1001 to
       24999 odd), 319 of 12,000 steps up give one descriptor in the window of the
       step and 1 gives one 3 windows after it, as release 1.3's model gives. Over
       80,080 steps up, 40 hops apart with 150 per component below the step (seeds
       100001 to 116015 odd, 10 steps a run), 2,110 give one in the window of the
       step and 14 in one of the 5 windows after it, and none follows a step down.
       The specification states both rates. The model test does not repeat these
       counts. Bench case noise_step.
   * - 34
     - A burst detected in window n (hops n-1 and n) has its payload in hop n, the
       older half of window n+1, whose peak of about 3 M fails the map-mean test, so
       window n+1 raises F. After
       strong bursts the floor stands above the noise and a weaker burst falls under
       the threshold.
     - high
     - The hop after a detected one holds the floor too, with the seam state's fourth
       code HELD as the record of the detection. Payload in hop n+1 is not covered, it
       raises the floor in window n+2, and the specification says so.
     - Model test: +3 dB bursts in window n+2, each after a +12 dB burst detected in
       window n whose payload ends with hop n, are found at 1.000 (release 1.3 on the same traffic: 0.070). Bench cases floor_hold
       and floor_hold_seam fail on release 1.3's RTL and routed netlist and pass on 1.4's.
   * - 35
     - Sign-off's clock-tree item compares cells, places and sinks only, so freezing
       only via4 and met5 lets a reroute of a trunk on met4, or of a signal on met1 to
       met3, pass unseen. Layout L16 of release 1.3 shows the risk.
     - medium
     - The frozen table of ``bdet_eco1`` keeps every layer from mcon to met5 but the
       change's nets, which it names with their reason, and a goal holds the rerouted
       nets to exactly that count.
     - Sign-off frozen check of ``bdet_eco1``: nets_rerouted 26, the 26 named nets;
       via3 to met5 unchanged (r18).
   * - 36
     - Gating the step decode or the eligible term also gates the seam banks' load, which
       loses the kept magnitude of a deferred peak, and the detect register, which
       then feeds back on itself.
     - low
     - Each carrier's enable gate is gated alone. Its input from the term that loads only
       these eight gates moves to that term OR the hold term.
     - Sign-off equivalence with the patched RTL synthesized again, and the equivalence checker on the
       changed netlist against the patched RTL; the seam cases at gate level on the
       changed netlist (sign-off gate simulation, r18).
   * - 37
     - With the floor held at the noise, only the map-mean test stands between a
       descriptor and the head of a +12 dB preamble in the newer half of the window
       before it, or that burst's payload window. In the model's traffic of 100 strong
       and 100 weak bursts these give 13 descriptors in 203 windows without a burst,
       where release 1.3's raised floor gives none.
     - medium
     - None in a metal-only change. The specification lists it as a known limit of the
       floor hold.
     - Model test test_no_false_alarm_after_strong_bursts, a listed miss: it fails and is
       reported on every run.
   * - 38
     - The first changed layout drove the hold term from one AOI into eight gates in four
       groups (1.076 ns of transition at ss_100C_1v60), hung three gate inputs 50 to
       80 um away on the drive-1 detect register (1.060 ns), and put spares 100 to
       199 um from the drive-1 enable gates (up to 1.007 ns), over the 0.75 ns limit.
     - medium
     - The enable gates take the term OR the hold term from one nand2, the detect
       register feeds one buffer, and no tap hangs more than about 140 um on a
       flip-flop or on a drive-2 gate.
     - Sign-off electrical check of ``bdet_eco1`` at every corner (r18).
   * - 39
     - A net that the change routed again on met4 came 0.455 um from the trunk
       clknet_leaf_3_clk_spine1_out, under twice the layer spacing.
     - low
     - The change's nets are held to met1 to met3, below the trunks.
     - Trunk report on the changed layout, 0 faults on 157 trunk nets (r18).

Review of the power revision
----------------------------

Release 2.0 gates the SRAM port clocks, the delay lines of 32, 16 and 8 words
and the refine unit's and feeder's registers (Power, in the specification), on a
new layout. Rows 40 to 45 are the findings of the plan's review, and rows 46 on
come from the work that followed. The layout figures are those of run r19.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - #
     - failing case
     - severity
     - fix
     - covering test or run
   * - 40
     - A gate cannot drive its registers alone. sdlclkp_4 has about a quarter of
       clkbuf_16's drive, and one word of the 32-word line is 32 clock pins and about
       30 fF of wire, about 0.09 pF, which gives 0.35 to 0.4 ns of clock-pin slew at
       tt against 0.15 ns. An SRAM gate in place of a clkbuf_16-class parent does the
       same.
     - high
     - Every new gate drives its registers through a clkinv_16 beside it and
       clkinv_16 leaves, and the gate and its inverter are placed as a pair by the
       trunk-pin rule.
     - Project clock report on the placed tree and on the routed layout; sign-off
       clocks check (r19).
   * - 41
     - The 56 word gates planned for the delay lines make one packed block of pairs
       beside the engine, about 60 more trunk nets in one group, the layout that gave
       four of release 1.1's five width faults.
     - medium
     - The lines take 53 gates (31, 15 and 7 words). Their pairs are placed by the
       trunk-pin rule, with a column for each trunk pin, and the trunk pin count runs
       on the placed tree of that block before routing.
     - ``make trunk-pins`` on the tree stage's database, with the seeded
       ``make trunk-pins-bad``; trunk report on the drawn and routed trunks (r19).
   * - 42
     - The testbench sees only the ports, so a hop buffer port-0 enable tied to 1, or a
       history gate's delayed enable stuck at 1, changes no descriptor, hop_cycles or
       latency_cycles, and the mutant survives.
     - medium
     - Assertions beside every gate's enable in the RTL: the SRAM gate enable equals
       the request window and its clock rises only in it, a word's gate follows its
       pointer bit exactly, and each unit gate is open in exactly its steps. Sign-off's
       mutant runs use the RTL without assertions, so the seeded runs repeat such
       faults on the RTL with its assertions.
     - ``make enable-seeds``, which CI runs: 56 seeded bad enables each fail with their
       assertion's message, and the unseeded RTL passes. Sign-off mutants on the new RTL
       (r19).
   * - 43
     - The SRAM saving was counted on accesses, not on open gates. The map is written
       every other cycle through a frame, so its three-cycle window never closes there
       and each map port is open 41 to 47% of a hop, and the hop buffer's 128 writes
       open port 0 about 9% of it.
     - medium
     - The estimate counts each port's open cycles. Measured on the workload run: map
       46.7% and 41.6%, hop buffer 7.3% and 3.0%, history 2.8%.
     - Per-port power from sign-off's per-instance list against the estimate (r19).
   * - 44
     - Removing L17's 34 leaves that drive no load saves about 1 mW but breaks the
       spare rule: the groups at the ties of the history and map macros' unused ports
       lie about 416 um from any register, so their leaves drive nothing by design.
     - medium
     - The leaves stay, and the 1 mW is not in the estimate.
     - Group map with leaf headroom on the routed layout (r19).
   * - 45
     - The power split did not add up (22.8 + 13 + 26.8 + 17.3 mW is 79.9 mW, not
       81.1 mW), and the estimate came to about 108.5 mW.
     - low
     - The split uses sign-off's figures (clock network 14.3 mW), and the refine unit's
       and feeder's registers join the change, for an estimate of about 104 mW.
     - Sign-off power_mw goal and the per-unit table (r19).
   * - 46
     - A gate lengthens its branch. On the first placed tree (layout L19a) the gates
       put 1.2 to 1.47 ns between their clock pin and their registers at
       ss_100C_1v60 (sdlclkp_4 alone about 0.5 ns), the builder balanced every other
       register to that, and insertion reached 3.776 ns at ss with 11 levels, against
       3.196 ns on release 1.4's tree. The widest branches were the refine unit's and
       feeder's gates, whose registers spread over 500 to 1,176 um.
     - high
     - Open. The registers of a gate that spread over more than 150 um after the
       first global placement are placed again in a region round their median, the
       refine unit's two largest gates are split in two, and the spectrum store's port
       and the preamble's read port, open 93.6% and 87.8% of each hop, keep an ungated
       clock. The routed L19d has 4.928 ns of insertion and 1.003 ns of skew at ss.
       The builder hangs every gate at its leaf level, about 2.55 ns after the clk
       pin, and delays the rest to the latest gated branch, two levels deeper than
       release 1.4's tree. Its spine and root runs had been routed round crowded
       met5; with each trunk's length bounded by its pins' half perimeter the routed
       L19e has 4.362 ns and 0.885 ns. A gates' tree beside the registers' tree,
       balanced at its root (``gate_tree``, off in the released flow), met skew on
       its routed trial with that bound (0.475 ns) at 3.728 ns of insertion, and
       feeding the longest branches' gates from the spine (``feed_from_spine``, off)
       met insertion once (3.379 ns, skew 0.645 ns), but those layouts fail the
       trunk rule or the antenna check (r19). L20, the next RTL laid out anew, has
       3.838 ns and 0.445 ns routed (r20). L21 is L19e with the link reset change
       wired in, and keeps L19e's tree: 4.362 ns and 0.884 ns (r21). Main's layout
       L22 adds the clock room stage, which took 5 room leaves off the net above the
       latest leaf: 4.180 ns and 0.702 ns (r22).
     - Project clock report on the placed tree and on the routed layout at every
       corner (r19, r20, r21, r22): fails at ss.
   * - 47
     - A leaf of a dual-port macro's read port carries the read-address registers on
       one face and capture flip-flops on another, and gave 0.155 to 0.159 ns of
       clock-pin slew at tt on the placed tree.
     - medium
     - Open. L19d, whose regions hold those registers apart, passes at tt on the placed
       and the routed tree. L20 fails on the routed tree, 9 pins at 0.177 ns. Ending
       a leaf where the next load lies over 150 um along the outline gave the hop
       buffer's port 1 six leaves, but the layouts built with it stopped on antenna
       faults of drawn trunks (r20). L21 keeps L19d's regions and L19e's tree.
     - Project clock report on the placed tree (r19) and sign-off's clocks check on
       L20 (r20): fails; sign-off's clocks check on L21 (r21): passes.
   * - 48
     - The delay lines' one-hot pointer is one-hot only through reset. An upset, or a
       scan capture without a reset, leaves a line wrong until the next core reset.
     - low
     - None: the engine's other state needs a reset after scan as well.
     - Listed only.
   * - 49
     - The 68 new gates slow the testbench: its twelve runs take about 41 to 45 s
       together in simulation, over the 40 s that sign-off asks for, which slows gate
       simulation and mutants.
     - low
     - None within the plan's structure.
     - Sign-off bench check note (r19).
   * - 50
     - With each word's registers in a region round their median, the words of a line
       fell on one spot, and the line's gates, drivers and leaves stood within 25 x
       80 um. The trunk drawing left six trunk parts unjoined there (L19c), and the
       final extraction stopped on the open nets.
     - high
     - The regions of one family of gates lie side by side round the family's
       centroid. L19d draws every trunk, with 3 router violations left on the drawn
       trunks (2 on L19e and on L21 and L22, which keep its drawn trunks, both on one leaf
       net of the word-gate block, and 8 on L20);
       at half that spacing the tree came out earlier but one part stayed open.
       Trees built for other placements of the same RTL left 1 to 3 parts open or
       trunks over the antenna rule (r20).
     - Trunk drawing counts and ``make trunk-drawn-check`` (r19, r20, r21, r22): open.
   * - 51
     - The enable checks leave some faults unseen: a read port's request held high at
       the wrapper's port, a gate that drops only the capture edge of a read port, the
       512 wrapper's port 1 (built by no instance), and the refine and feeder checks,
       which read the same registers that form their enables.
     - low
     - None yet; the first three need a check outside the wrapper or a bench case.
     - Listed only.
   * - 52
     - Cells that the tree stage and the antenna repair add after the spare groups can
       stand out of the groups' reach: on L19d and L19e a tree buffer (clkbuf_7_32__f, 238.8 um
       from spare_g077) and an antenna diode (201.5 um), over the 200 um rule, and on
       L20 19 cells, up to 401.8 um (ANTENNA_968). L21 and L22 keep L19e's 2.
     - low
     - Open; the groups' reach pass runs at placement only.
     - Group map on the routed layout, ``make spare-map-routed`` (r19, r20, r21, r22):
       fails.
   * - 53
     - Both link reset synchronizers cleared at once on rst_n and ring_rst_n, so a
       port reset alone cleared the register copies and the crossing FIFO between the
       clock edges of logic that the other reset leaves running. A read whose bytes
       pass back to back, cut by a core reset after byte 1, returned THRESHOLD's reset
       value 0x40 in byte 2. A ring reset alone near a clk edge could split the hop
       queue's and the sequencer's decisions on CARRIER_EN, and a core reset near a
       ring_clk edge the two status bits of a header.
     - high
     - Each domain's link reset synchronizer clears at once only with its own port
       reset and takes the other port reset through its two flip-flops, and the ring
       node qualifies its read and write actions with the link reset. The interface
       specification gives the edge from which packets fail and reads pass unchanged.
       Main's layout L21 carries the change as an ECO stage on L19e's routed
       database, with delay cells that hold each new input path at the other
       domain's first stage (r21).
     - ``test=reset_traffic`` read cuts (rst_n after byte 1 to 4 of back-to-back reads,
       early and late in the ring_clk cycle), which fail on the earlier RTL, and ``make
       reset-check`` on the synthesized netlist: 691 same-clock pairs before the change
       and none after (r20). ``make change-equivalence`` and sign-off's equiv and rtl
       checks on L21 (r21). Not covered by a directed case: a write cut at the edges
       round the assertion, and the core's copy clearing after ring_rst_n alone.
   * - 54
     - Room leaves that the tree stage hung beside spare groups on the parent of the
       nearest leaf load that parent with their wire. On the routed L21, which keeps
       L19e's tree and its wires, 9 of them on ``clknet_7_42__f_clk_spine1_out`` took its 13 pins to 0.617 ns at
       ss_100C_1v60, and 3 on ``clknet_7_29__f_clk_spine1_out`` its pins to 0.401 ns,
       over the constraints' 0.40 ns clock-path limit. The project's clock report held
       only the clock pins, and sign-off's electrical check here passes those layouts.
     - high
     - The clock room stage hangs the room leaves that lie away from such a net's other
       loads on a clkbuf_16 of their own, on the net's own parent, and redraws the
       changed trunks (L22). The clock report holds every pin of the clock networks to
       0.40 ns at every corner.
     - ``make clock-path-check`` at every corner (worst 0.396 ns at ss on L22) and its
       seeded fault ``make clock-path-bad``, both in CI (r22).
