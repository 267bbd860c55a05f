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
timing models          build/handoff/bdet_CORNER.lib                   one corner a session, functional mode
netlist                build/handoff/bdet.v                            routed
parasitics             build/handoff/bdet_CORNER.spef                  the kit's extraction rules
constraints            build/handoff/bdet_MODE_CORNER.sdc              as read from constraints/
pin order              build/handoff/bdet_pins.csv                     from flow/pins.csv
=====================  ==============================================  ==========================

The slow-corner model includes the grade's derates in its setup and hold
checks, but not in its clock-to-output arcs (``desc_tvalid`` 6.80 ns in the
model against 7.57 ns in a derated timing run of the block). Apply the chip's
own aging derate to the ``bdet`` cell at the slow corner. There is no model for
shift mode. The exceptions that bound ``scan_out`` in functional mode are not in
the model, so its arcs there are tighter than the constraints.

The block is not signed off yet. The runs table in runs/ gives the run that
each figure comes from.

Clocks and resets
-----------------

* Drive ``clk`` at 80 MHz with a high time of 45% to 55% of the period. The SRAM
  read paths are half-cycle paths and are timed with the latest permitted falling
  edge.
* ``ring_clk`` runs at 25 MHz and may have any phase against ``clk``.
* Both resets may be asserted asynchronously. Hold each for at least 3
  ``ring_clk`` cycles with both clocks running. Release a ring reset to every
  node of the ring in the same cycle, because a node ignores ring bytes for two
  cycles after its release.
* Every budget at the ports counts from the mean clock arrival at the block's
  registers. The chip's clock tree should therefore balance to the block's
  insertion delay at ``clk``.

Register ring
-------------

The ring is daisy-chained through the eight instances. The host addresses the
n-th instance along the chain with a hop count of n. Each node adds one
``ring_clk`` cycle of latency. A packet that comes back with status 00 reached
no node.

Power
-----

The supply enters at both ends of every met5 strap on the west and east edges.
Connect the chip's grid there. The block's static IR-drop limit is 2% of the
supply on each rail, counting 5 mW in each SRAM. In the chip, the drop across
the chip's own grid adds to the block's, so the chip must share its IR budget
out between the levels.

Test
----

Nine scan chains run from ``scan_in`` to ``scan_out``: chains 0 to 7 on ``clk``
and chain 8 on ``ring_clk``. Hold ``scan_mode`` high during test, which keeps
every internal reset inactive. ``scan_en`` selects shift. Both clocks run at
20 MHz in shift mode.

Known risks
-----------

* The SRAM timing rests on the kit's typical view with a derate of about 1.31 at
  the slow corner. The kit's 100 C sibling view is not used, because it gives a
  read about 13 times its 25 C view and disagrees with the other views. The
  largest read-delay factor that the half-cycle path tolerates is recorded with
  each run.
* Each SRAM port's clock pin and its read-data capture flip-flops are fed from
  one leaf buffer, so their skew stays small whatever the chip's tree does.
