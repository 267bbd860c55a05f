r01: flow bring-up and the scan ports' constraints
==================================================

The flow through placement was first run on a stand-in of ``bdet`` with the real
ports, the nine macros at their instance names and filler logic, because the RTL
was not written yet. None of its timing is a figure of the design. It decided
three things that the real runs kept.

Scan ports in functional mode
-----------------------------

The specification's limits give the scan ports a budget in shift mode only. The
first early sign-off refused a functional-mode delay on them::

   fail input_delay/func: scan_in[0] ... : no [[timing.port]] gives input_ns (the SDC has [0, 2.5] ns)

With no delay at all, the constrained check failed instead::

   fail input_delay/func: 9 inputs have no set_input_delay: scan_in[0] ...

In functional mode the scan ports are now bounded like asynchronous inputs, by a
``set_max_delay`` of one period of the chain's clock and a hold false path, each
with its reason. The layout flow gives them 20% of the period so that they are
repaired. After the change the early run passed lock, constrained, sdc,
exceptions and placement.

Macro spacing
-------------

The floorplan check stopped on ``u_hist0.u_sram and u_hist1.u_sram are 59.8 um
apart``, because snapping the second macro to the site grid rounded its edge
down. Westward macro edges are now snapped up, and the core margins are whole
multiples of the site and row, so the closest pair stands 60.26 um apart.

Scan flip-flop swap
-------------------

The database refuses to swap a plain flip-flop for its scan twin in place,
because their pin counts differ (ODB-0045). The swap script creates the twin
under the same name on the same nets instead, with its scan enable on
``scan_en``.

Checks seen to fail
-------------------

Six of the flow's checks were run once on a bad input, and each stopped the flow:

======================================  ==========================================================================
bad input                               result
======================================  ==========================================================================
output delay of ``hop_tready`` removed  ``There is 1 unconstrained endpoint. hop_tready``
port name misspelt                      ``port 'hop_last' not found``, then the stage stops on the warning
macro moved 20 um                       ``20.0 um apart``, ``off the placement grid``
one cell's VPWR cut                     ``_39112_/VPWR is not on VDD``
hop buffer turned R180                  ``FAIL macro u_hopbuf.u_sram: turned R180, so port 0 does not face south``
one gate changed in the placed netlist  equivalence check exits 1 (not equivalent)
======================================  ==========================================================================
