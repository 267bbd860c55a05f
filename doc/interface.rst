BALASORE-BDET interface
=======================

This is what you see at the ports and registers of ``bdet``. It is written so
that you can verify the block from it, together with the arithmetic behind the
descriptor fields, which the specification gives in its Arithmetic section.

Ports
-----

=====================  ===  =====  =========  ===================================================
port                   dir  width  clock      function
=====================  ===  =====  =========  ===================================================
clk                    in   1                 core clock, 80 MHz, high time 45% to 55%
rst_n                  in   1      async      core reset, active low
ring_clk               in   1                 ring clock, 25 MHz, asynchronous to clk
ring_rst_n             in   1      async      ring reset, active low
hop_tdata              in   32     clk        sample, I in [11:0] and Q in [27:16], each sign-extended to 16 bits
hop_tuser              in   4      clk        carrier index
hop_tlast              in   1      clk        last sample of a hop
hop_tvalid             in   1      clk        AXI4-Stream valid
hop_tready             out  1      clk        AXI4-Stream ready
desc_tdata             out  64     clk        descriptor
desc_tvalid            out  1      clk        AXI4-Stream valid
desc_tready            in   1      clk        AXI4-Stream ready
ring_in_data           in   8      ring_clk   ring byte from the previous node or the host
ring_in_valid          in   1      ring_clk   ring byte valid
ring_out_data          out  8      ring_clk   ring byte to the next node
ring_out_valid         out  1      ring_clk   ring byte valid
scan_en                in   1                 scan shift enable
scan_mode              in   1                 test mode, holds internal resets inactive
scan_in                in   9                 chain inputs, 0 to 7 on clk and 8 on ring_clk
scan_out               out  9                 chain outputs, same order
=====================  ===  =====  =========  ===================================================

Port timing counts from the mean clock arrival at the registers. Inputs may
change 5.6 ns (hop input), 5.0 ns (``desc_tready``) or 16 ns (ring) after the
clock edge, and outputs are valid 5.6 ns (``hop_tready``), 5.0 ns (``desc_*``)
or 16 ns (ring) before the next edge. In scan shift the scan ports have 10 ns
each way against a 50 ns clock.

Pin order
~~~~~~~~~

The south edge follows the channelizer's and the demodulator bank's pin order,
west to east. The flow reads the same order from flow/pins.csv.

=========  ==========  =================================================================
edge       positions   ports, in order
=========  ==========  =================================================================
south      1 to 39     hop_tvalid, hop_tready, hop_tlast, hop_tuser[0] to [3], hop_tdata[0] to [31]
south      40 to 105   desc_tdata[0] to [63], desc_tvalid, desc_tready
west       1 to 42     (south to north) clk, rst_n, ring_clk, ring_rst_n, ring_in_valid,
                       ring_in_data[0] to [7], ring_out_valid, ring_out_data[0] to [7], scan_en,
                       scan_mode, scan_in[0] to [8], scan_out[0] to [8]
=========  ==========  =================================================================

Hop input
---------

A hop is 128 transfers on one carrier, the last with ``hop_tlast`` high. The
carrier is ``hop_tuser`` of the first transfer of the hop, and ``hop_tuser`` of
the later transfers is ignored. The block accepts a transfer when
``hop_tvalid`` and ``hop_tready`` are both high at a rising edge of ``clk``.

``hop_tready`` is high whenever a hop is being received or one of the two hop
buffer slots is free, and low while the core is in reset. A hop whose carrier is
processed takes a slot from its first transfer until its forward frame has read
it, so ``hop_tready`` falls only when both slots hold hops that wait for the
engine.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - 128 transfers, ``hop_tlast`` on the 128th, carrier enabled
     - The hop is queued and processed in arrival order.
   * - carrier index at or above CARRIERS, or carrier disabled when ``hop_tlast``
       arrives
     - All transfers are accepted and the hop is discarded. The carrier's state
       is unchanged.
   * - ``hop_tlast`` before the 128th transfer
     - The hop is dropped at ``hop_tlast``. An enabled carrier loses its history,
       so its next hop sends no descriptor.
   * - no ``hop_tlast`` on the 128th transfer
     - Transfers are accepted and discarded up to and including the next one with
       ``hop_tlast``, and the hop is dropped as above.
   * - carrier disabled between ``hop_tlast`` and the hop's start
     - The hop is discarded when the sequencer reaches it.

Descriptor output
-----------------

A descriptor is presented on ``desc_tdata`` with ``desc_tvalid`` high and held
until ``desc_tready`` is high at a rising edge. Descriptors leave in the order
of their hops' processing. ``desc_tvalid`` is low while the core is in reset.

=========  =====  ================================================================
bits       width  field
=========  =====  ================================================================
[63:60]    4      carrier
[59:51]    9      hop number of the newer hop of the window, per carrier, modulo 512
[50:44]    7      delay, integer part t* (0 to 127), from the first sample of the older hop
[43:38]    6      delay fraction, signed, in 1/64 sample
[37:34]    4      Doppler hypothesis h*, signed (-7 to +7)
[33:28]    6      Doppler fraction, signed, in 1/64 of a hypothesis step
[27]       1      Doppler edge, set when h* is -7 or +7 and the Doppler fraction is 0
[26]       1      delay edge, set when t* is 0 with no known left neighbour and the delay fraction is 0
[25:13]    13     peak I, the correlation's real part divided by 8
[12:0]     13     peak Q, the correlation's imaginary part divided by 8
=========  =====  ================================================================

A hop is started only when a descriptor can be queued for it, so holding
``desc_tready`` low stops processing between hops and then lowers
``hop_tready``. No descriptor is dropped.

Register ring
-------------

The ring carries packets of exactly six bytes through every ``bdet`` instance
in a daisy chain. A byte moves when ``ring_in_valid`` is high at a rising edge
of ``ring_clk``. Bytes of one packet may be separated by idle cycles. Each node
passes every byte to ``ring_out_data`` one ``ring_clk`` cycle later, with
``ring_out_valid`` following ``ring_in_valid``, and changes only the bytes
described below.

======  =========================================================================
byte    content
======  =========================================================================
0       header: [7:6] command, [5:4] status, [3:0] hop count
1       address: register index, or preamble bin k for a preamble write
2 to 5  data, least significant byte first
======  =========================================================================

========  ==================  ===============================================
command   meaning             data
========  ==================  ===============================================
00        none                passed on unchanged
01        register write      the new register value
10        register read       replaced by the register value when done
11        preamble write      C[k], with I in [15:0] and Q in [31:16]
========  ==================  ===============================================

The status is 00 (open) when the host sends a packet. A node acts on a packet
whose command is not 00, whose status is open and whose hop count is 0. It
passes on an open packet with a nonzero hop count after decrementing the count,
and passes every other packet unchanged. So the host reaches the n-th node of
the chain (counting from 0) with hop count n, and a packet that comes back open
reached no node.

A node that acts sets the status in byte 0 to 01 (done) or 10 (failed), and
decides it when the header arrives. It fails a packet while the core is in reset
(the link reset is asserted in the ring domain), and fails a write or preamble
write when its crossing FIFO is full at that edge. Otherwise the write's FIFO
entry is reserved. A done write takes effect in the ring node's copy when byte 5
arrives and is queued for the core in one FIFO entry. Writes reach the core in
the order sent. For a done read, bytes 2 to 5 carry the register's value in the
ring node's copy, each byte as the copy stands at the ``ring_clk`` edge that takes
that byte. Writes to an unknown or read-only address (STATUS included)
take a FIFO entry like any write, and are applied as no-ops. Reads of an unknown
address return 0. The hop count of an open packet is decremented whatever its
command, 00 included.

If the link reset is asserted in the ring domain while a done packet is still
passing, a write that has not reached byte 5 is dropped, and a read passes its
remaining bytes unchanged (Resets gives the edge). Writes that were queued and
not yet applied are lost. STATUS[1] reads 1 when the crossing FIFO is empty as
seen in the ring domain, which is about 2 to 3 ``ring_clk`` cycles after the core
has applied the last write.

Registers
~~~~~~~~~

=======  ===========  ======  ===========  =====================================================================================================
address  name         bits    reset value  function
=======  ===========  ======  ===========  =====================================================================================================
0x00     CARRIER_EN   [7:0]   0            one enable per carrier, and bits at or above CARRIERS read 0
0x01     THRESHOLD    [7:0]   64           floor multiple in eighths (64 = 8.0)
0x02     PEAK_MEAN    [7:0]   0            map-mean multiple in eighths, and 0 switches the test off; from release 1.4, 32 or more also holds the floor over detected hops
0x03     MIN_FLOOR    [15:0]  16           least floor, in magnitude units
0x04     SPAN         [4:0]   1            hypothesis spacing in bins
0x05     CONTROL      [0]     0            PRE_UPDATE, set while the preamble is being replaced
0x06     STATUS       [1:0]   read only    [0] core ready (link reset released), [1] every queued write applied
=======  ===========  ======  ===========  =====================================================================================================

From release 1.4 a PEAK_MEAN with any of bits 7 to 5 set also turns on the floor
hold (the specification, Floor hold): a detected hop, and the carrier's hop after
a detected one, leave the floor as it was. Below 32 the block behaves as release
1.3. The hop's own latched PEAK_MEAN decides, so a write takes effect with the
next hop that starts, as for the map-mean test.

Unused bits read 0. The core takes a register write as one word and latches
SPAN, THRESHOLD, PEAK_MEAN and MIN_FLOOR for each hop when its forward frame
starts. CARRIER_EN is checked when a hop's ``hop_tlast`` arrives and again when
the hop starts.

Replacing the preamble
~~~~~~~~~~~~~~~~~~~~~~

Set PRE_UPDATE, write the 256 bins, wait until STATUS[1] reads 1, and clear
PRE_UPDATE. Every hop whose processing overlaps that time sends no descriptor,
because it is tainted (see the specification, Sequencer), and every carrier's
floor is seeded again from its first eligible hop afterwards. A preamble write
to a bin that the multiply reads in the same cycle is held for one cycle, so
both see a whole word.

Resets
------

======================  =======================================================================
reset                   effect
======================  =======================================================================
``rst_n`` alone         Clears the core: hop buffer, engine, map state, contexts, carrier
                        state and the descriptor FIFO. ``hop_tready`` and ``desc_tvalid`` are
                        low from the assertion until the release has passed the synchronizer.
                        The link reset clears both register copies to their reset values and
                        the crossing FIFO. The ring keeps passing packets, and fails every
                        packet addressed to this node until the link reset is released in the
                        ring domain. The preamble memory keeps its contents, and a preamble
                        write in flight is applied whole or not at all.
``ring_rst_n`` alone    Clears the ring node, so ``ring_out_valid`` is low and ``ring_in_*``
                        is ignored. The link reset clears both register copies and the crossing
                        FIFO, so every carrier is disabled. Hops already started finish with
                        their latched settings. Hops that arrive later are discarded.
both                    both of the above
======================  =======================================================================

Each reset must be held for at least 3 ``ring_clk`` cycles (120 ns, about 10
``clk`` cycles) with both clocks running. After release, ``hop_tready`` rises at
the second ``clk`` edge after the first edge that samples ``rst_n`` high, and the
next edge can take a transfer. The ring node takes its first byte at the second
``ring_clk`` edge after the first edge that samples ``ring_rst_n`` high. Bytes
before that are ignored and packet framing starts at the next byte, so a ring
reset must reach every node of the chain together. Because the link reset is
released at the same edge as the node's own reset, the first packet after a ring
reset is done. After a core reset alone the ring keeps passing packets, and a
packet whose header arrives at one of the first two ``ring_clk`` edges that
sample ``rst_n`` high fails, because the link reset is still asserted in the ring
domain.

A port reset reaches the other domain only at that domain's clock edges. After
``rst_n`` falls alone, the ring node handles bytes as before up to and including
the second ``ring_clk`` edge that samples ``rst_n`` low. From the third such edge
the link reset holds in the ring domain: a packet addressed to this node fails,
a done read passes its remaining bytes unchanged, and a done write whose byte 5
has not arrived is dropped. After ``ring_rst_n`` falls alone, the core's copy and
the read side of the crossing FIFO clear at the second ``clk`` edge that samples
``ring_rst_n`` low, so the core sees every carrier disabled from the third.

Orders and collisions
---------------------

=============================================  ================================================================
requests that meet                             outcome
=============================================  ================================================================
preamble write and multiply read of one bin    the write waits one cycle
register write during a hop                    applies to the next hop that starts after the write reaches the core
preamble write or PRE_UPDATE during a hop      the hop is tainted, and every floor becomes invalid
two writes in one packet stream                applied in the order sent
``desc_tready`` low                            hops wait in the hop buffer, then ``hop_tready`` falls
hop on a disabled or out-of-range carrier      discarded, with no effect on any carrier
malformed hop                                  dropped, and the carrier's history becomes invalid
floor clear while the floor is held            from release 1.4: the next hop of the carrier seeds the floor, because
                                               the hold needs a valid floor
PEAK_MEAN write after a detected hop           from release 1.4: the carrier's next hop holds the floor only if its
                                               own latched PEAK_MEAN is 32 or more
core reset during a ring packet                the packet fails if its header arrived during the reset, and a
                                               packet acted on before the reset keeps its status and may be lost
=============================================  ================================================================
