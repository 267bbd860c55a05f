r03: SRAM port flip-flops and the ring node's region
====================================================

Building the clock tree on the placement of r02 showed two placement faults.

* The placer put every ring_clk register at x 2392 to 2772 um, beside the
  preamble macro and 2.6 mm from the ring pins, so no short ring_clk trunk at
  the west edge was possible. A region in the west channel (10.1 to 143.6 by
  738 to 1038 um) now holds the 279 ring_clk cells during global placement only.
  Left in the database, it pushed the clock port buffers 93 um off their pins.
* The wrappers' launch and capture flip-flops were spread up to 1.5 mm from their
  macros (the preamble macro's port-1 capture flops over x 1602 to 3095 um),
  against the specification, which places them beside the pins. The 742
  flip-flops are now placed beside their pins and held there through global
  placement.

==============================  ============  ================  ===========
figure (ideal clocks)           before        ring region only  both fixes
==============================  ============  ================  ===========
ring_clk sinks, x (um)          2392 to 2772  10 to 134         10 to 136
WNS / TNS (ns)                  +0.06 / 0     -1.28 / -4.14     +0.95 / 0
==============================  ============  ================  ===========

The ring region alone cost timing because the ring node's crossing logic was
pulled away from the core registers. With the SRAM flip-flops beside their pins
the SRAM input and read paths shortened, and the net result was better than
before either change. The +0.95 ns is on the RTL draft of the time.
