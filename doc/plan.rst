BALASORE-BDET specification
===========================

BALASORE-BDET finds MF-TDMA bursts for one carrier group of the LEO gateway
demodulator. Each 128-sample hop from the channelizer is joined to the previous
hop of its carrier into a 256-sample overlap-save window. The window is
transformed forward once, multiplied by the conjugate preamble spectrum at 15
Doppler hypotheses, and transformed back once per hypothesis. The 15 x 128
magnitude map is searched for its strongest cell, which is reported when it
clears a threshold over the carrier's running noise floor and over the map's own
mean. A detection leaves the block as one 64-bit descriptor.

The block is the flat level ``bdet`` in sky130 (sky130_fd_sc_hd and the kit's
OpenRAM macros). It runs at 80 MHz on ``clk`` with a register ring on its own
25 MHz ``ring_clk``, and it must be signed off at the long-life grade. The
ports, registers, ring protocol and descriptor are specified in the interface
specification. The reference model and the RTL must follow the arithmetic below
bit for bit.

Data path
---------

.. code-block:: text

   hop_* --> hop input --> hop buffer --> window feeder --> transform engine --+--> spectrum store
                              history <--/   ^                                 |
                                             |         spectral multiply <-----+  (forward frames)
                                             +-------- (spectrum x preamble)
                                                                               +--> magnitude and map
                                                                                     (inverse frames)
                                             peak refine <-- map, running peak, noise sum
                                                  |
                                             descriptor FIFO --> desc_*

   ring_* <--> ring node --> Gray FIFO --> core registers, preamble memory

The sequencer starts each hop, feeds the engine its frames and keeps the state
of every carrier. Every frame carries a tag down the engine (valid, forward or
inverse, hypothesis, hop context and sample index), one register per stage
beside the data, so a frame can start on any cycle and a forward frame can
follow an inverse frame with no gap.

Sizing
~~~~~~

``CARRIERS`` is a parameter of ``bdet``. The nine-macro build takes 6 to 8
carriers, because each 512 x 32 history macro holds four carriers of 128 words.
The RTL sets it to 8, the value chosen at the first synthesis (run r02).

Arithmetic
----------

All samples are complex with 16-bit two's-complement real (I) and imaginary (Q)
parts. A 32-bit memory word or bus holds I in bits [15:0] and Q in bits [31:16].
``sat16(v)`` limits v to -32768..32767. ``>>>`` is an arithmetic shift right,
which rounds toward minus infinity. ``bitrev8(p)`` reverses the eight bits of p.

Window
~~~~~~

A hop sample is taken from ``hop_tdata`` as I = sign extension of bits [11:0]
and Q = sign extension of bits [27:16]. Bits [15:12] and [31:28] are ignored.
The window of a hop is w[0..127] = the carrier's previous hop and w[128..255] =
the new hop. When the carrier has no valid history, w[0..127] is zero.

Transform
~~~~~~~~~

The engine computes a 256-point radix-2\ :sup:`2` decimation-in-frequency
transform. Its input is in natural order, and output position p holds bin (or,
for an inverse frame, time index) ``bitrev8(p)``. The arithmetic is defined on
an array x[0..255] by four stage pairs j = 1..4. Pair j works on blocks of
B = 256 / 4^(j-1) elements (256, 64, 16, 4), with Q = B/4. Indices below count
from the start of each block.

Stage 2j-1 (first butterfly), for i = 0..2Q-1::

   a = x[i];  c = x[i + 2Q]
   x[i]      = bf(a + c)
   x[i + 2Q] = bf(a - c)

Stage 2j (second butterfly), for each half H = 0, 1 and i = 0..Q-1::

   a = x[2QH + i];  c = x[2QH + Q + i]
   if H == 1: c = rot(c)
   x[2QH + i]     = bf(a + c)
   x[2QH + Q + i] = bf(a - c)

After stage 2j, for j = 1..3, each element at block index r = 2QH + QK + i
(H, K in 0..1, i in 0..Q-1) is multiplied by the twiddle of exponent
e = i (H + 2K) (256 / B). Pair 4 has no twiddle.

The operations are:

==============  ===========================================================================
``bf(s)``       s is the exact sum or difference (17 bits). At a scaled stage
                bf(s) = sat16((s + 1) >>> 1), which matters only for s = 65535.
                At an unscaled stage bf(s) = sat16(s).
scaled stages   stages 4 to 8 of a forward frame and stages 5 to 8 of an inverse frame
``rot(c)``      (I, Q) -> (Q, sat16(-I)) in a forward frame, which is c times -j, and
                (I, Q) -> (sat16(-Q), I) in an inverse frame, which is c times +j
twiddle         W(e) = (C(e), -S(e)) forward and (C(e), S(e)) inverse, where
                C(e) = round(16384 cos(2 pi e / 256)) and S(e) = round(16384 sin(2 pi e / 256)),
                rounded half away from zero
product         for z = a W: re = a.I W.I - a.Q W.Q, im = a.I W.Q + a.Q W.I (exact),
                then z = sat16((re + 8192) >>> 14), sat16((im + 8192) >>> 14)
==============  ===========================================================================

The twiddle for e = 0 is exactly one, so the engine multiplies every sample,
including those with e = 0, and the result equals the input. The forward
transform of a full-scale 12-bit window cannot saturate (its output is the DFT
divided by 32). The inverse frames can saturate on strong correlations, which
the model reproduces.

Spectral multiply
~~~~~~~~~~~~~~~~~

The spectrum store holds the forward output X in natural bin order. The
preamble memory holds the conjugate preamble spectrum C[k], as software loads
it over the ring. For hypothesis h = -7..+7 the input to inverse frame h is,
for k = 0..255::

   s = (k + h * SPAN) mod 256
   re = X[s].I C[k].I - X[s].Q C[k].Q
   im = X[s].I C[k].Q + X[s].Q C[k].I
   Y[k] = sat16((re + 16384) >>> 15), sat16((im + 16384) >>> 15)

SPAN is the hypothesis spacing in bins from the register of that name, latched
for the hop. The inverse frames run in the order h = -7, -6, ..., +7.

Magnitude and map
~~~~~~~~~~~~~~~~~

For inverse-frame output z at position p, the delay is t = bitrev8(p) and the
magnitude is::

   a = |z.I|,  b = |z.Q|            (17-bit, |-32768| = 32768)
   m(h, t) = max(a, b) + ((3 min(a, b)) >> 3)

m never exceeds 45,056 and is held as an unsigned 16-bit value. Delays 0 to 127
are valid and are searched. Lag 128 is kept for refinement only. Delays above
128 wrap around the window and are discarded.

The map holds m(h, t) for h = -7..+7 and t = 0..128, at the linear index
``i = (h + 7) * 129 + t``. Two magnitudes share a 32-bit word: word ``i >> 1``,
bits [15:0] when i is even and bits [31:16] when it is odd. Words 0 to 511 are in
map macro 0 and words 512 to 967 in map macro 1.

Running peak and noise sum
~~~~~~~~~~~~~~~~~~~~~~~~~~

While the 15 inverse frames leave the engine, every valid cell (t <= 127) is
compared with the running peak in arrival order: hypothesis -7 first, and
within a frame by output position p, so delays come in bit-reversed order. A
cell replaces the peak only when its magnitude is strictly greater, so the
first of equal cells is kept. The peak records m0, h*, t* and the complex value
z at that cell. The noise sum S adds m over the same 1,920 cells, and the hop's
mean level is ``M = S >> 11`` (S / 2048, which is 0.9375 times the mean).

Noise floor and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier has a floor F with 4 fraction bits (20 bits unsigned) and a bit
that says the floor is valid. For a hop that is eligible (defined under
Sequencer), the decision uses the carrier's floor as it stands at the decision,
before this hop's own update::

   floor     = max(F >> 4, MIN_FLOOR)
   level     = (floor * THRESHOLD) >> 3
   map_level = (M * PEAK_MEAN) >> 3
   detected  = floor valid and m0 > level and m0 > map_level

THRESHOLD and PEAK_MEAN are multiples in eighths (64 is 8.0). PEAK_MEAN = 0
switches the map-mean test off. Both compares are strict. After the decision
the floor is updated::

   if floor valid:  F = F + (((M << 4) - F) >>> 3)
   else:            F = M << 4, and the floor becomes valid

A hop whose carrier had no valid floor therefore seeds the floor and sends no
descriptor. The map-mean test rejects hops whose map is raised as a whole, as
by the payload of a strong burst, which raises the mean together with the peak.
A full 128-sample preamble in noise gives a peak of about 12 times the mean,
and payload about 3.

Floor hold
~~~~~~~~~~

Release 1.4 holds a carrier's floor over a burst. In release 1.3 every eligible
hop updates F, detected hops included, so the preamble's energy in a detected
window and the payload in the carrier's next window raise the floor, and a
weaker burst that follows can fall under the threshold. From release 1.4 on, a
hop leaves F as it was, and the floor stays valid, when all of these hold:

* the floor is valid, as the decision sampled it,
* PEAK_MEAN is 32 or more (any of bits 7 to 5 set),
* the hop is detected, or the carrier's previous processed hop was detected.

Every other eligible hop updates F as above, and a hop whose floor is invalid
still seeds it. "Previous hop detected" is the seam state: after every detected
hop the state is REPORTED, DEFERRED or HELD, and after every other hop it is
NONE (Seam rule, below).

The PEAK_MEAN bound keeps a held floor from locking. M = S >> 11 is the sum of
the 1,920 map cells over 2,048, and a map of noise alone peaks at about 3.3 M.
With a map-mean multiple below that, a rise of the noise by about 8 dB is
detected on every hop, each of those hops holds the floor, and the floor never
follows the noise again. At 32 (4.0) and above, a map of noise fails the
map-mean test, so the hop is not detected and the floor follows the noise as in
release 1.3. Below 32 the block behaves exactly as release 1.3. The bound is a
test of three bits, in place of a compare with 27.

A burst detected in window n (hops n-1 and n) whose payload ends within hop n
is covered, and payload in hop n+1 raises the floor in window n+2. With the floor held
at the noise, only the map-mean test stands between a descriptor and the
partial preamble of a strong burst in the window before it, or its payload in
the window after it (Known limits of the floor hold, below).

Refinement
~~~~~~~~~~

For a detection at (h*, t*) with magnitude m0, the neighbours are read from
the map. The fraction of a neighbour pair (m-, m+) is::

   N = m+ - m-
   D = 2 m0 - m- - m+
   if D <= 0:  frac = 0
   else:       q = floor((64 |N| + D) / (2 D))
               frac = min(q, 31) when N >= 0, and -min(q, 32) when N < 0

frac is a signed 6-bit value in 1/64 of a step, so the reported position is the
integer plus frac / 64.

* Delay: m- = m(h*, t* - 1) and m+ = m(h*, t* + 1). Lag 128 serves as m+ for
  t* = 127. For t* = 0, m- comes from the seam state below when it holds one,
  and otherwise the delay fraction is 0 and the delay-edge flag is set.
* Doppler: m- = m(h* - 1, t*) and m+ = m(h* + 1, t*). At h* = -7 or +7 the
  Doppler fraction is 0 and the Doppler-edge flag is set.

Seam rule
~~~~~~~~~

Lag 128 of one window is lag 0 of the carrier's next window, because both
correlate the same hop. A burst near that seam would clear the threshold in
both windows, so each carrier keeps a seam state (NONE, REPORTED or DEFERRED),
a hypothesis and one magnitude (22 bits in all). Release 1.4 adds a fourth
code, HELD, which the seam rule treats as NONE. For a detection:

1. When t* = 127 and m(h*, 128) > m0, the peak lies beyond the window. No
   descriptor is sent, the state becomes DEFERRED, and the carrier keeps h* and
   m0, which is lag -1 of the next window.
2. Otherwise, when t* = 0 and the state is REPORTED, the detection repeats the
   previous window's descriptor. No descriptor is sent and the state becomes
   NONE (HELD from release 1.4).
3. Otherwise a descriptor is sent. When t* = 0, the state is DEFERRED and the
   kept hypothesis equals h*, the kept magnitude is m- for the delay fraction.
   The state becomes REPORTED when t* = 127 and NONE (HELD from release 1.4)
   otherwise.

Every other processed hop of the carrier sets the state to NONE. So do a core
reset and clearing the carrier's enable. The state is also NONE while the
carrier has no valid history.

In the RTL the codes are NONE 0, REPORTED 1, DEFERRED 2 and HELD 3, and a
cleared carrier keeps its code. That is not seen at the ports: the floor is
invalid, so the next hop neither holds nor detects, and it writes NONE.

Detection tolerance
~~~~~~~~~~~~~~~~~~~

The bound covers bursts whose hypothesis lies within -6 to +6 and whose delay
lies within 1 to 126. A burst counts as found when a descriptor of its window
gives the delay within 0.5 sample and the Doppler within 0.5 hypothesis step of
the true values, and at least 95% of such bursts must be found at a per-sample
SNR of +3 dB with SPAN 1 and +6 dB with SPAN 2, with a 128-sample preamble,
THRESHOLD 64, PEAK_MEAN 40 and MIN_FLOOR 16. Noise of constant power alone
must give no descriptor. The reference model's test measures these figures.

From release 1.4 the same bound holds for weak bursts that follow strong ones:
+3 dB bursts (SPAN 1, delay 1 to 126, hypothesis -6 to +6) in window n+2, each
after a +12 dB burst detected in window n whose payload ends with hop n, must be
found at 95% or more. Across a 10 dB step of the noise at PEAK_MEAN 40, about 1
step up in 40 gives one descriptor in the window of the step, and fewer than 1
in 2,000 give one in one of the 6 windows after it, while the floor rises to
the new noise. At PEAK_MEAN 8 every descriptor and floor must equal release
1.3's.

Known limits of the floor hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A burst detected in window n (hops n-1 and n) whose payload lasts into hop
  n+1 raises the floor in window n+2, as in release 1.3.
* Beside +12 dB bursts the held floor lets through descriptors that are not
  bursts of their own: the head of the next strong preamble in the newer half
  of the window before it, at about 68 samples from that burst's delay, and
  the payload window when its peak passes the map-mean level. In the model's
  traffic of 100 strong and 100 weak bursts these were 13 descriptors in 203
  windows without a burst, where release 1.3 gives none. Strong bursts that
  stand alone give such descriptors in release 1.3 too, less often (2 against
  13 for 1.4 in 60 bursts, each 8 windows apart). No PEAK_MEAN other than 40
  was tried against them.

Descriptor
~~~~~~~~~~

The 64-bit layout is in the interface specification. The peak I and Q fields
are z.I >>> 3 and z.Q >>> 3 (13 bits each). The hop number is the carrier's
count of processed hops, modulo 512, of the newer hop of the window. The first
processed hop of a carrier after reset is number 0. The delay counts from the
first sample of the older hop of the window.

Sequencer
---------

Carrier state
~~~~~~~~~~~~~

For each carrier the core keeps: history valid (1 bit), hop number (9 bits),
floor (20 bits) and floor valid, and the seam state. History valid is cleared
by a core reset, while the carrier is disabled, and when a hop of the carrier
is dropped as malformed. It is set when a hop of the carrier is processed. Floor
valid is cleared by a core reset, while the carrier is disabled, for every
carrier in each cycle in which a preamble write is applied, and for every
carrier in every cycle while PRE_UPDATE is set. So no hop can seed a floor while
PRE_UPDATE is set, and a preamble write that comes after a hop's last preamble
read but before its decision makes that hop seed the floor instead of deciding.

A malformed hop clears its carrier's history valid when its ``hop_tlast`` is
accepted. A complete hop of the same carrier that is still waiting in the hop
buffer then starts without history. A hop whose carrier is disabled (by a
register write or by the link reset) after its start and before its decision
sends no descriptor and changes no state of the carrier, because the floor of a
disabled carrier is invalid.

The decision samples the carrier's floor and seam state once, 3 cycles after
the map is complete, and writes them back when it ends, within 40 cycles. A
floor clear that comes between those two points does not change that decision,
but the floor is invalid afterwards. The generated cases keep register writes
and preamble writes away from decisions, so none of them depends on this order.

Processed, eligible and tainted hops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A hop is processed when the sequencer starts its forward frame. It is eligible
for a decision when its carrier had valid history at that moment and the hop is
not tainted. A hop is tainted when PRE_UPDATE is set at its forward-frame start,
or when a preamble write is applied or PRE_UPDATE is set at any cycle from its
forward-frame start to its last preamble read. A processed hop that is not
eligible sends no descriptor and leaves the floor unchanged. Its new samples are
still written to history.

Start of a hop
~~~~~~~~~~~~~~

The sequencer starts the oldest complete hop in the hop buffer when the engine
input is free and a descriptor FIFO entry is free for it, that is when the
number of queued descriptors plus the hops in flight (started and not yet
decided) is below the FIFO depth of 4. At the start it checks the carrier's
enable again, and a hop whose carrier has been disabled meanwhile is discarded.
It latches SPAN, THRESHOLD, PEAK_MEAN and MIN_FLOOR for the hop, with the
carrier, its hop number and its history-valid bit, in one of two hop contexts.
So back-pressure on ``desc_tready`` stops the engine between hops, fills the hop
buffer and then lowers ``hop_tready``. No descriptor is dropped.

Schedule
~~~~~~~~

The engine takes one sample a cycle. Frames enter as 256 samples on consecutive
cycles, and any number of idle cycles (0 included) may pass between frames. The
delay lines advance on every cycle, so the second half of a frame leaves the
engine whatever follows it.

With the forward frame of a hop entering at cycle 0, L = 255 + P the engine
latency from input sample 0 to output position 0, and M the latency of the
spectrum and preamble read path and the multiply:

=========================  =======================================  ==================
event                      cycle                                    note
=========================  =======================================  ==================
forward frame in           0 to 255                                 history read in 0 to 127, history written in 128 to 255
forward spectrum written   L to L + 255                             spectrum store, port 0
first spectrum read        L + 256 + T                              T turnaround after the last write
inverse frame h in         L + 256 + T + M + 256 (h + 7), 256 each  back to back
next forward frame in      L + 256 + T + M + 3,840                  follows directly
last map write             L + 256 + T + M + 3,839 + L
decision and descriptor    last map write + R                       R refinement cycles
=========================  =======================================  ==================

A hop therefore takes 4,351 + P + T + M cycles of the engine, against the
requirement of one hop every 4,400 cycles. The RTL must keep P + T + M at 40 or
below, which gives 4,391 cycles. The latency from the hop's last sample to its
descriptor, when the engine is idle on arrival and ``desc_tready`` is high, is
about S0 + 256 + 2L + T + M + 3,840 + R + 2, where S0 (under 10) is the start
delay. With P + T + M = 40 and R = 30 that is about 4,700 cycles, within the
requirement of 5,000. The testbench measures both figures on the RTL in its
sustained workload (below).

A schedule built on a free-running 256-cycle frame counter cannot meet the hop
period, because it takes 18 x 256 = 4,608 cycles a hop.

The preamble and the spectrum are read for a hop from the first spectrum read
to the last input of inverse frame +7, which is the hop's last preamble read.

Sustained workload
~~~~~~~~~~~~~~~~~~

The block must keep up with the channelizer at 2.3 Msps over all its carriers.
At 80 MHz that is one sample every 800/23 (about 34.8) ``clk`` cycles, or one
hop every 4,452 cycles. The testbench's workload run (``+test=workload``)
enables every carrier and sends their hops in turn at that rate, with
``hop_tvalid`` low between samples and no other idle time, so that every hop
finds the engine idle. It then sends two more rounds back to back, so that both
hop buffer slots fill and ``hop_tready`` paces the input. Sign-off takes the
switching activity for its power analysis from this run.

==============  ===============================================================
figure          definition
==============  ===============================================================
hop_cycles      The engine's hop period, from the forward-frame start of one
                hop to that of the next while the next hop waits, which is
                4,351 + P + T + M above. It is the mean spacing of the
                ``hop_tlast`` transfers in the back-to-back rounds from their
                third hop on, because a hop's buffer slot is freed a fixed time
                after its forward frame starts.
latency_cycles  The largest number of cycles from the transfer of a paced hop's
                last sample to the transfer of its descriptor, over every paced
                hop that gives a descriptor.
==============  ===============================================================

The run fails when the paced hops arrive at less than 2.3 Msps, when
``hop_tready`` holds back a paced sample, or when two paced hops come closer
together than hop_cycles + 10 cycles, 10 being the bound on the start delay S0.
In the last case a hop could meet a busy engine, so its latency would include
contention. The plusarg ``+paced_ksps=N`` replaces
the rate of the paced hops, so you can see these checks fail.

Memories
--------

All nine macros are clocked by ``clk``. Each macro sits behind a wrapper that
launches every input from a flip-flop beside its pins and captures the read data
in a flip-flop at the next rising edge, because ``dout`` leaves the macro after
the falling edge and allows only 28 fF. A request presented to a wrapper in
cycle c therefore returns its read data in cycle c + 3. An unused port has
``csb1`` tied high and its other inputs tied low. A port-0 write and a port-1
read of one address in the same cycle give undefined read data, so the wrappers
assert against it and the control avoids it.

==============  ====================================  =====  ======================================================
memory          macro                                 count  use
==============  ====================================  =====  ======================================================
hop buffer      sky130_sram_1kbyte_1rw1r_32x256_8     1      two slots of 128 words, port 0 written by the hop input and port 1 read by the feeder
delay lines     sky130_sram_1kbyte_1rw1r_32x256_8     2      delays of 128 and 64 words, written on port 0 and read on port 1 every cycle, the read address 3 ahead of the write address
spectrum        sky130_sram_1kbyte_1rw1r_32x256_8     1      port 0 only, written by forward frames, read by the multiply
preamble        sky130_sram_1kbyte_1rw1r_32x256_8     1      port 0 written from the ring, port 1 read by the multiply
history         sky130_sram_2kbyte_1rw1r_32x512_8     2      port 0 only, carrier c in macro c / 4 at words 128 (c mod 4) to 128 (c mod 4) + 127
map             sky130_sram_2kbyte_1rw1r_32x512_8     2      port 0 only, half-word writes by byte mask, read for refinement
==============  ====================================  =====  ======================================================

A preamble write that meets a multiply read of the same address in the same
cycle is held for one cycle. The shorter delay lines (32, 16, 8, 4, 2 and 1
words) are flip-flops. Every used port except the delay lines' has a clock gate
of its own (Power, below).

SRAM read path
~~~~~~~~~~~~~~

The read data path is half a cycle: from the falling edge of ``clk`` to the
capture flip-flop at the next rising edge. At 80 MHz with the duty cycle at its
worst permitted value of 55% high, the falling edge comes at 6.875 ns, so the
path has 5.625 ns, less 0.375 ns of setup uncertainty, the capture flip-flop's
setup time and the clock skew between the macro and the flip-flop. Each SRAM
port's clock pin and that port's capture flip-flops hang on parallel leaves of
one parent beside that face, so only the skew between sibling leaves enters the
path. Timing counts it, because the path is timed with propagated clocks. The
constraints time ``clk`` with that latest falling edge.

The macros have a typical timing view only. The grade applies a late derate of
about 1.31 at the slow corner (10% process, about 12% for 1.60 V from the kit's
sibling 32 x 256 views, and 6% aging). The largest read-delay factor that the
path tolerates is the measured slack divided by the typical read delay, plus the
applied derate. Run r02 gives it for the first placement, and the later placed
and routed runs do not record it. Every SRAM timing figure in this project is an
estimate, because it rests on that derated typical view. The kit's 100 C sibling
view gives a read about 13 times its 25 C view and disagrees with its other
views, so it is not used, and it stands as an open risk.

The address and write-mask pins (addr0, addr1 and wmask0) carry a 0.04 ns slew
limit in the kit's Liberty that no sky130_fd_sc_hd cell meets at the slow
corner. Each such pin is driven by a buffer at the pin, placed after hold
fixing, and is listed in the sign-off configuration with that reason, so that it
is held to the constraints' 0.75 ns.

Clocking and resets
-------------------

=========  ==========  ==============  ================================================
clock      functional  scan shift      trunk
=========  ==========  ==============  ================================================
clk        12.5 ns     50 ns           from the west pin, met5 horizontal and met4 vertical, double width and spacing, to the last buffer level
ring_clk   40 ns       50 ns           short, beside the ring node on the west edge, same rule
=========  ==========  ==============  ================================================

``clk`` and ``ring_clk`` are asynchronous. Setup uncertainty is 0.375 ns and
hold uncertainty 0.05 ns on both clocks in both modes. The high time of ``clk``
must lie between 45% and 55% of its period.

The ``clk`` pin drives a clkinv_16 at the pin, which drives the 1,300 um met5
run to a second clkinv_16 at the root, in the macro channel nearest the core
centre. The pair costs about 0.7 ns at the aged slow corner, where a clkbuf_16
costs 0.4 to 0.5 ns a stage on the same loads. Below the root the tree builder
fills in with clkinv_16 and clkbuf_16, with leaves of at most 32 sinks within
150 um, and balances every clock gate and SRAM parent, each with the delay of
its own branch, against the registers. The builder is not given clkinv_8 or
clkbuf_8, because those cells stood on the latest clock paths of layouts L8 and
L9 (runs r12 and r13). The number of buffer levels follows from the insertion
and skew targets and is reported as a figure, not held to a limit.

Each SRAM port's clock pin and capture flip-flops hang on clkinv_16 leaves of at
most 12 pins under one clkinv_16 parent beside that face. A dual-port macro's
write-only port has its own parent on its own face, because its clock pin lies
about 400 um from the read port's across a macro that blocks met4. A gated port's
clock gate stands where that parent would stand, the parent beside it, and the
port's input registers share the leaves with its clock pin and capture
flip-flops, so the read path and the hold at the macro's inputs see only the skew
between sibling leaves.

Each clock gate stands at the median of its registers and drives them through a
clkinv_16 beside it and clkinv_16 leaves. Where a gate's registers spread over
more than 150 um (x plus y) after the first global placement, placement runs
again with them and the gate held in a region round their median, sized for them
at 30% density clear of the macros, so that each word of the delay lines fits
one leaf and no gate's branch is stretched by its driver's wire. No gate is
split. Every stage that drives a clock pin stays
at or below about 0.13 pF, so that clock pins see at most 0.15 ns of slew at the
typical corner.

Trunk pins
~~~~~~~~~~

Every pin of a trunk net takes one straight stack of vias to met4, at one x
position of the pin called its column. The figures come from the technology
LEF. A column that carries a via4 up to met5 has a met4 pad 1.18 um square
(0.8 um cut with 0.19 um enclosure). With twice the met4 spacing (0.6 um) to a
1.6 um strap, its centre must stay 0.8 + 0.6 + 0.59 = 1.99 um, so 2.0 um, from
the strap's centre. That leaves a band of about 4.0 um at each strap, and a
strap stands every 20.4 um. A plain 0.6 um trunk wire would need only 1.7 um,
which is why layout L11 shows trunks 0.410 um from the grid on met4. Two pads of
different trunks need 1.18 + 0.6 = 1.78 um, so 1.8 um, between their columns.

A column within 6.4 um of a met5 strap's centre (half the 3.2 um strap, twice
the 1.6 um met5 spacing and half the 3.2 um trunk width) cannot climb to met5
where it stands. That holds for about a third of the rows. Its met4 then runs
along the column across the neighbouring rows to a point where it can climb.

The tree stage therefore places every clock cell of the trunk (the root pair,
the tree inverters and buffers down to the last buffer level, the clock gates
and their inverters, and the SRAM parents) by this rule, after the tree is built
and before any signal wire is drawn:

* Each trunk pin gets a column at least 2.0 um from every met4 strap's centre
  and from the macros, and at least 1.8 um from the column of any other trunk
  net within three rows above or below.
* A clock gate and the inverter that it drives form one pair. The inverter
  stands in the row above or below, with its input's column on the gate
  output's column, so that the net between them is one short met4 run and needs
  no met5.
* A cell moves at most 40 um along its row and three rows up or down to find
  such a place, and is then locked.

The trunk drawing stage routes the trunks alone, before any signal net. It
redraws each trunk with its stacks at the placed columns, keeping the router's
met4 and met5 only where they hold twice the layer spacing from the grid, the
macros, the other trunks and the other trunks' columns. Each column stands as a
pad, grown along the column to its climbing point where a met5 strap is near,
so that no other trunk's met4 runs over a pin or closes its way out. The project's
trunk report then judges the drawn trunks, with zero width and zero spacing
faults as the target, before the signal nets are routed round them. The trunk
ECO stage stays after routing, and on a layout that meets the rule it finds
nothing to change.

Skew must stay within 0.6 ns and insertion within 3.5 ns at every corner with
the grade's derates, and clock pins within 0.15 ns of slew at the typical corner
and 0.40 ns at the others. Every other pin of the clock networks, from the
ports through the buffers, inverters and clock gates, stays within the
constraints' clock-path limit of 0.40 ns at every corner. The project's clock
report measures all of these on the tree stage's estimated wires and on the
routed layout, and the run records give the figures.

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through a
two-flip-flop reset synchronizer in their own domain. A third, the link reset,
has a synchronizer in each domain and is asserted while either port reset is
asserted. Each synchronizer clears at once with its own domain's port reset and
takes the other port reset through its two flip-flops, so the link reset
reaches logic that keeps running under the other reset only at an edge of that
logic's clock. It clears both sides of the Gray FIFO, the ring node's copy of
the registers and the core's copy, so the two copies agree again once both have
cleared. What each reset does at the ports is in the interface specification.
Each reset must be held for at least 3 ring_clk cycles (120 ns, about 10 clk
cycles) while both clocks run, so that both link-reset synchronizers see it.

Crossings
~~~~~~~~~

Every signal between the domains is a two-flip-flop synchronizer or data
qualified by one:

* Register and preamble writes cross from ``ring_clk`` to ``clk`` in a Gray-pointer
  FIFO of 4 entries, each holding the kind (register or preamble), an 8-bit
  address and 32 bits of data. The entries have no reset, so a write in flight
  lands whole or not at all. The pointers cross in two-flop synchronizers.
* Each port reset enters the other domain through that domain's link reset
  synchronizer, which asserts and releases the link reset there.
* The ring node's status bits (core ready, writes done) are derived in the ring
  domain from the synchronized link reset and the FIFO pointers.

Register settings cross as one word, and the core latches them for each hop
when its forward frame starts.

Test
~~~~

Every flip-flop is a scan flip-flop. Eight chains run on ``clk`` and one on
``ring_clk``, and no chain mixes clocks. Chains are stitched by location after
the first global placement, and no chain ends on a synchronizer's first stage.
Clock gates are the kit's sdlclkp behind the clock-gate wrapper, with the test
enable on ``scan_en``. ``scan_mode`` holds every internal reset inactive, so
that shift is not disturbed by the synchronizers. Until the chains are stitched,
``scan_out`` is tied low.

Power
-----

The block's power is sign-off's figure on the testbench's sustained workload at
tt_025C_1v80, and it must stay at or below 110 mW. Release 1.4 drew 126.1 mW
there (layout L17). Each SRAM counts 5 mW by rule on top of its Liberty power,
45.0 mW for the nine, which no design change can reduce. Sign-off split the rest
as follows.

=================================  ======
part (L17, run r18)                mW
=================================  ======
SRAMs by rule                      45.0
SRAMs, their Liberty power         22.8
clock network with its gates       14.3
flip-flops                         26.8
other logic                        17.3
=================================  ======

Three causes stand out. The kit's Liberty charges a macro's port-0 clock on
every edge whatever ``csb0`` says, and port 1's while ``csb1`` is low, and every
used port was clocked on every cycle. The transform engine's delay lines of 32,
16 and 8 words shifted all 1,792 of their flip-flops on every cycle, although
one word moves in per cycle. The peak refine unit and the window feeder clocked
about 880 flip-flops on every cycle and work on a few hundred cycles of each
4,376-cycle hop. About 71% of a flip-flop's power here is its clock pin, so
only gating removes it. Release 2.0 gates all three. The estimate counts the
cycles in which each gate is open, not only the accesses.

====================================  ==========================================  ========
part                                  clocked share on the workload               saving
====================================  ==========================================  ========
hop buffer, both ports                port 0 7.3% (128 writes a hop, each         2.9 mW
                                      opening three cycles), port 1 3.0%
preamble write port                   0.3%, only while the ring writes it         1.5 mW
history, two macros                   2.8% each (one carrier's reads and          4.3 mW
                                      writes a hop, in one macro)
map, two macros                       46.7% and 41.6%, since the bit-reversed     2.4 mW
                                      output writes a map word every other cycle
SRAM port and capture registers       as their port                               1.5 mW
delay lines of 32, 16 and 8 words     one word of each line a cycle, with the     8 mW
                                      output registers, pointers, multiplexers
                                      and gates clocked every cycle
peak refine unit and window feeder    0.05% to 0.6% (refine), 5.9% (feeder)       2.5 mW
new gates, drivers, window registers  every cycle                                 -1 mW
====================================  ==========================================  ========

The shares are open cycles over all cycles of the workload run (297,965 cycles,
64 hops), counted in simulation of the RTL. The savings are estimates from the
per-instance power of L17, and the SRAM figures rest on the kit's typical-only
model. Together they give about 104 mW. The spectrum store's port (a gate would
be open 93.6% of each hop) and the preamble's read port (87.8%) keep an ungated
clock: their gates saved least, about 0.3 mW together, and stood on the latest
branches of the clock tree (design review). The delay-line macros are requested
on every cycle and stay ungated too, as do the engine's other registers, which
are busy on about 98% of cycles. L17's leaf buffers that drive no load are the clock room of the spare
flip-flops (Spare cells) and stay. The run record of release 2.0 sets each part
against its measured figure.

SRAM port gates
~~~~~~~~~~~~~~~

Each wrapper gives a requested port one clock gate (``GATED`` for both ports,
``GATED1`` for port 1 alone, both 1 by default). The gated ports are the hop
buffer's two, the preamble's write port, the history's and the map's.
The macro's clock pin of that port, the port's input registers (select, write,
mask, address, data) and its capture registers all take the gated clock. The
gate's enable is the port's request in the current cycle or in one of the two
cycles before, held in a two-bit window register on ``clk``. Its three cycles
are the cycle in which the input registers load, the cycle in which the macro
acts, and the cycle in which the read data is captured. The test enable is
``scan_en``, so that shift clocks every port.

The last edge of a window loads the idle request of the cycle after the access,
so a stopped port holds ``csb`` high, and its next first edge does no access.
While a port is stopped the macro's output and the capture register hold their
last data. A request in cycle t therefore gives read data in cycle t + 3 only,
and no unit may use read data in another cycle. The table gives what each unit
relies on.

=======================  =================================  ======================================================
port                     request                            read data and its use
=======================  =================================  ======================================================
hop buffer, port 0       hop input write                    none (write only)
hop buffer, port 1       feeder read                        the feeder's sample word in t + 3, used only with its
                                                            valid tag
preamble, port 0         ring write (``pre_write``)         none (write only)
preamble, port 1         multiply read (ungated)            the preamble word in t + 3, used only through the
                                                            multiply's valid pipeline
history, port 0          feeder read or write, by bank      the history word in t + 3, used only for the older half
                                                            with the history valid, else zero is sent
map, port 0              map write or refine read           the neighbour magnitude in t + 3, taken by the refine
                                                            unit only with its read-valid tag in t + 4 and then held
                                                            in its own registers
spectrum, port 0         write or multiply read (ungated)   the spectrum word in t + 3, used only through the
                                                            multiply's valid pipeline
delay lines (ungated)    both ports on every cycle          the stage's held word on every cycle
=======================  =================================  ======================================================

Word-gated delay lines
~~~~~~~~~~~~~~~~~~~~~~

The delay lines of 32, 16 and 8 words are word-addressed buffers of 31, 15 and
7 words and an output register. A one-hot write pointer starts at word 0 on
``rst_n`` and moves one word each cycle. At the edge that ends cycle t, with the
pointer at word p, word p takes the input through its own clock gate, enabled by
bit p of the pointer, and the output register takes the old content of word p
through an AND-OR multiplexer selected by the same pointer. Word p was written
31, 15 or 7 cycles before, so the output in cycle t + DEPTH is the input of
cycle t, exactly the delay of the shift register that it replaces, and the
engine's schedule does not change. In the first DEPTH cycles after a reset the
lines give old words in rotated order, which the engine does not use. The
flip-flop count stays 1,792, and each cycle clocks 96 word bits, 96 output bits
and 53 pointer bits in place of 1,792. The lines of 4, 2 and 1 words stay shift
registers. The pointer is one-hot only through reset: an upset, or a scan
capture without a reset, leaves the lines wrong until the next core reset.

Gated units
~~~~~~~~~~~

The peak refine unit and the window feeder gate their registers by their own
activity. The refine unit's step counter, its descriptor push, its hop-decided
flag and ``floor_valid`` stay on ``clk``, as do the floor and seam banks, which
have their own gates.

================================  ==================================================  =========  ==========
gate                              enable                                              registers  open share
================================  ==================================================  =========  ==========
``u_refine.u_record_gate``        the map's done pulse, or step 2                     116        0.05%
``u_refine.u_neighbour_gate``     steps 1 to 12                                       202        0.27%
``u_refine.u_decision_gate``      steps 1 to 27                                       219        0.62%
``u_refine.u_fraction_gate``      steps 13 to 27                                      96         0.34%
``u_feeder.u_window_gate``        hop start, the window's 256 reads, the last return  41         5.9%
``u_feeder.u_output_gate``        a sample entering or leaving the output registers   41         5.9%
================================  ==================================================  =========  ==========

The register counts are RTL bits and the shares are open cycles per hop on the
workload run. The feeder's output registers hold the last sample between
windows, and the engine takes them only with their valid tag. The window
gate's enable includes the sequencer's start decode, which is combinational, so
it must settle before the gate's clock edge, earlier than the registers' own.

Enable checks
~~~~~~~~~~~~~

The testbench sees only the ports, so a gate held open by a fault changes no
descriptor and no figure that it measures. The RTL therefore carries immediate
assertions beside each enable, which run in every testbench run:

* A wrapper's gate enable equals its request window, its gated clock rises only
  with its enable or ``scan_en``, and its select register follows the request
  through the window. A write-only port's request always writes. The window
  checks skip the first two edges and an unknown request history, while the
  window registers leave their power-up state.
* A word's gate is enabled exactly when its pointer bit is set, the words
  clocked in a cycle equal the pointer, and the pointer stays one-hot and moves
  one word each cycle.
* Each gate of the refine unit and the feeder is open in exactly the steps or
  cycles of the table above, which covers every cycle in which a register on it
  changes, and its gated clock rises only with its enable. The carrier banks'
  clocks rise only with their loads, which come in step 27 for the hop's carrier
  alone, for an eligible hop whose floor is not held, and for the seam bank only
  with a deferred peak. Every history read's data is used.

Each assertion is seen to fail on a seeded bad enable (``make enable-seeds``,
which CI runs). Sign-off's mutant runs use the RTL without assertions, so a
mutant that only holds a gate open is caught there only when its proof shows
that no output changes.

Units
-----

=================  ===============  =====================================================================
unit               instance         job
=================  ===============  =====================================================================
hop input          ``u_hop_input``  AXI4-Stream slave, hop length and carrier checks, two-slot hop buffer
window feeder      ``u_feeder``     history read and write, window stream into the engine
transform engine   ``u_fft``        radix-2\ :sup:`2` single-path delay-feedback transform, three twiddle multipliers, delay lines of 128 and 64 words in macros
spectrum store     ``u_spectrum``   forward spectrum in natural bin order
spectral multiply  ``u_specmul``    rotated spectrum read, preamble memory, complex multiply
magnitude and map  ``u_map``        magnitudes, map writes, running peak, noise sum
peak refine        ``u_refine``     floor, thresholds, seam rule, neighbour reads, fractions
descriptor output  ``u_desc_out``   AXI4-Stream master with a 4-entry FIFO
sequencer          ``u_seq``        hop start, frame order, hop contexts, carrier state, taint
ring node          ``u_ring``       ring protocol, register copy, Gray FIFO write side
core registers     ``u_core_regs``  Gray FIFO read side, core register copy, preamble writes
=================  ===============  =====================================================================

Floorplan
---------

The core area is (standard-cell area after synthesis with scan flip-flops plus
2,091,717 um\ :sup:`2` of macros) / 0.46, as a rectangle about 2:1, wider than
tall. Utilization in this document always counts the macros.

.. code-block:: text

    north +----------------------------------------------------------------+
          | [HIST0 512]  [HIST1 512]     channel     [MAP0 512]  [MAP1 512] |
          |  feeder, history control        engine    magnitude, peak       |
    west  | [HOPBUF 256] [DLY128 256] [DLY64 256] [SPEC 256] [PRE 256]      | east
    clk   |  hop input      engine stages 1-4, twiddles     refine          |
    ring  |  ring node      spectral multiply               descriptor FIFO |
    scan  +----------------------------------------------------------------+
    south          hop_* pins                            desc_* pins

The four 512 x 32 macros sit flush with the north edge, port 0 facing south,
with a channel above them for the ties of their unused port. The five 256 x 32
macros form a second row across the middle, port 0 facing south and port 1
north. Macros keep at least 60 um between them, sit on the placement grid, and
their top edges follow the routing pitch. Signals route on met1 to met4. met5
carries only the power grid and the clock trunks.

The power grid has met1 rails, met4 vertical straps and met5 horizontal straps
that also cross the macros and join their met4 rings. Supply enters as pins at
both ends of every met5 strap on the west and east edges. Static IR drop must
stay within 2% of the supply (36 mV at 1.80 V) on each rail, counting 5 mW in
each SRAM. Sign-off measured 126 mW in run r15, about 70 mA in total, for which
the met5 strap pitch over width must stay at or below about 36. The grid has
81.6 / 3.2 = 25.5. The met4 straps keep a pitch of 40.8 um for each net, one
strap every 20.4 um. A wider met4 pitch must be chosen together with its
offset. The grid lays VSS at the offset and VDD half a pitch east, so at
81.6 um and today's offset the HIST channel (core x 685 to 741 um) gets no VSS
strap and the MAP channel (2521 to 2577 um) no VDD strap. The floorplan check
requires a strap of each net over every row segment in every gap between the
north macros.

Spare cells
-----------

The base layers carry groups of spare cells, so that a later functional fix
can be made by changing metal only. Every cell pin of sky130_fd_sc_hd is on
li1, so a metal-only change may alter mcon and every layer above it, while li1
and every layer below it stay as they are. A spare output is left open and has
no mcon. The change that uses it adds the mcon together with its wire.

Group
~~~~~

A group holds 15 cells, tied through its own conb_1. Its cells are named
``spare_gNNN_`` followed by their kind and an index (``spare_g012_xor0``), and
its tie nets are ``spare_gNNN_lo`` and ``spare_gNNN_hi``. The widths come from
the cell LEF, and every cell is one row (2.72 um) high.

=========  ==========  =====  ==========  ==========
kind       cell        count  width (um)  area (um2)
=========  ==========  =====  ==========  ==========
dff        sdfrtp_1    2      11.50       62.56
nand       nand2_2     2      2.30        12.51
nor        nor2_4      2      4.14        22.52
inv        inv_2       2      1.38        7.51
mux        mux2_2      1      4.14        11.26
xor        xor2_4      1      10.12       27.53
xnor       xnor2_4     1      10.12       27.53
aoi        a21oi_4     1      5.98        16.27
oai        o21ai_4     1      5.98        16.27
buf        buf_4       1      2.76        7.51
tie        conb_1      1      1.38        3.75
group                  15                 215.21
=========  ==========  =====  ==========  ==========

The group is 172 sites of 0.46 x 2.72 um, which is 215.21 um\ :sup:`2`.

Drive
~~~~~

Every spare output must drive 200 um of met1 to met3 and one input within the
0.75 ns data limit at ss_100C_1v60. The table below is the output of
``scripts/spare_reach.tcl``, which you run from the top of the repository with
``openroad -exit -no_init scripts/spare_reach.tcl``. It writes each wire as a
chain of 20 pi segments in a SPEF file and times it in OpenSTA with the default
delay calculator. The wire is the worst case of any route on those layers:

* 1.036 ohm/um at every micron, the highest sheet resistance over width of met1
  to met3 in the kit's max technology LEF (met1 and met2 at 0.14 um), and a via
  stack of mcon, via and via2 at each end (46 ohm at max).
* 0.215 fF/um at every micron, the highest of the flow's per-layer figures
  (met3). The kit's LEF gives only area and edge capacitance, about half of
  this, because it leaves out the neighbouring wires.
* One nand2_1 input (2.4 fF) at the far end.

That comes to 43 fF and 299 ohm. Data inputs switch in 0.75 ns and a flip-flop's
clock in 0.40 ns, so the figures hold for any input edge within the limits.
Each figure is the worse of rise and fall over every arc of the cell. The
columns give the slew at the driving pin and at the load on the distributed
wire, at the driving pin with the wire's capacitance lumped, and at the load on
the flow's own signal wire (met1, 0.893 ohm/um and 0.172 fF/um). The margin is
that of the worse distributed figure against 0.75 ns.

==========  ======  ==========  =========  ===========  =========  ======
output      role    drive (ns)  load (ns)  lumped (ns)  met1 (ns)  margin
==========  ======  ==========  =========  ===========  =========  ======
sdfrtp_1 Q  spare   0.598       0.598      0.602        0.492      20%
nand2_2 Y   spare   0.443       0.443      0.441        0.382      41%
nor2_4 Y    spare   0.515       0.515      0.521        0.446      31%
inv_2 Y     spare   0.403       0.403      0.405        0.353      46%
mux2_2 X    spare   0.389       0.389      0.392        0.325      48%
xor2_4 X    spare   0.555       0.556      0.569        0.476      26%
xnor2_4 Y   spare   0.591       0.591      0.607        0.512      21%
a21oi_4 Y   spare   0.564       0.564      0.577        0.488      25%
o21ai_4 Y   spare   0.574       0.574      0.588        0.496      23%
buf_4 X     spare   0.216       0.216      0.221        0.182      71%
xor2_1 X    weaker  1.457       1.457      1.465        1.201      -94%
xor2_2 X    weaker  0.869       0.870      0.882        0.724      -16%
a21oi_2 Y   weaker  0.894       0.894      0.899        0.739      -19%
nor2_2 Y    weaker  0.819       0.820      0.827        0.681      -9%
nand2_1 Y   weaker  0.749       0.749      0.750        0.623      0%
inv_1 Y     weaker  0.588       0.588      0.598        0.513      22%
buf_1 X     weaker  0.842       0.842      0.847        0.688      -12%
==========  ======  ==========  =========  ===========  =========  ======

Every spare cell stays within the limit. The drive-4 xor2, xnor2, a21oi and
o21ai keep 21 to 26% of the limit, and the flip-flop's Q keeps 20%. On the
flow's met1 wire the same cells keep 32 to 37%. The difference is met3's
capacitance, a quarter higher per micron than met1's. The weaker cells show why
the group takes these sizes. A drive-1 xor2 reaches 1.46 ns, and the drive-2
xor2, a21oi and nor2 reach 0.82 to 0.89 ns. The distributed and lumped figures
differ by at most 0.016 ns, because 299 ohm is small against the output
resistance of these cells at the slow corner.

Taps
~~~~

A change can also take a signal from an existing net. The tap's wire then
loads that net's driver, which a metal-only change cannot resize, so the 200 um
reach holds for spare outputs only. Take a tap only from a driver of nand2_1 or
flip-flop strength or stronger, or else from the driver's inputs, and rebuild
its function in a spare gate. Note that a nand2_1 alone reaches the limit on
200 um with one load (table above), so on a net that already has loads a tap
from it must be much shorter. The timing of the change must show the tapped net
within 0.75 ns.

Placement
~~~~~~~~~

The placement stage inserts the groups after global placement and repair and
before detailed placement and the clock tree, and fixes every spare cell once
it is legalized. The groups come after repair because repair buffers long nets
in places that held no logic at global placement, up to 327 um from the nearest
group when the groups came first (run r17). The scan chains leave the spare
flip-flops out by name, so their order against the stitching does not matter.
Groups are placed by two rules:

* The standard-cell area is divided into tiles of 150 um. Every tile with at
  least 50 logic cells gets a group at the centroid of those cells.
* A second pass adds a group at the centroid of any logic cells that still lie
  more than 200 um from every group, until none is left. The distance is
  Manhattan, from the cell's centre to the group's centre (the centre of the
  bounding box of its 15 cells). The pass takes the port pins as well, where the
  tree stage puts port buffers, and aims at 180 um, because the clock tree and
  later repair still add cells after it.

Logic cells are the standard cells other than spare, tie (conb_1), tap, fill and
decap cells. The macros are not logic cells.

The core of 3262 x 1629 um spans about 22 by 11 tiles. About 3.2 mm\ :sup:`2`
of it lies outside the macros, which is about 143 tiles' worth, and layout L14
placed 35,256 cells (run r16), about 250 for each such tile. Nearly every tile
that is not mostly covered by a macro therefore gets a group, and you should
expect about 80 to 160 groups in all:

==========  ===============  ===========================  ===================
groups      area (um2)       share of cell area (r16)     added utilization
==========  ===============  ===========================  ===================
80          17,217           4.1%                         0.32 points
160         34,434           8.2%                         0.65 points
==========  ===============  ===========================  ===================

The share is taken of the 418,870 um\ :sup:`2` of cells in run r16, and the
utilization counts the macros, as elsewhere in this document. The placement
stage reports the number of groups, and the run records give it.

Ties and dont_touch
~~~~~~~~~~~~~~~~~~~

Every spare input is tied through its own group's conb_1. D, SCD, SCE and CLK
of the flip-flops and every gate input are on ``spare_gNNN_lo``, and RESET_B of
the flip-flops is on ``spare_gNNN_hi``. That is 34 inputs a group, 32 low and 2
high. No spare input is on a supply net, and every spare output (Q, X or Y) is
unconnected.

The conb_1 and both tie nets are dont_touch. Repair otherwise gives every tied
input a tie cell of its own, which makes 48 cells of a group of 15 and scatters
its ties. The spare gates are dont_touch too, so that repair neither resizes
nor removes them. The spare flip-flops are left free of dont_touch, because the
tree builder stops on a dont_touch flip-flop.

Scan and clock
~~~~~~~~~~~~~~

The spare flip-flops stay out of the scan chains, so that a change can take
one without breaking a chain. They never join the clock tree. Their CLK pins
stay on the tie net until a change moves them to a ``clk`` leaf.

A spare flip-flop takes its clock from a ``clk`` leaf, never from a trunk,
because a load on a trunk moves the arrival at every leaf below it, and its
wire would have to keep the trunk's layers, width and spacing. A leaf is a
net of the ``clk`` tree at the last buffer level. It is driven by a buffer or
inverter of the tree, every load on it is a flip-flop's CLK pin, it does not
lie below a clock gate, and it is not an SRAM port leaf.

Every group must have a leaf within 100 um whose clock pins stay within the
limits at every corner with two more sdfrtp_1 CLK pins on it. The limits are
0.15 ns at tt_025C_1v80 and 0.40 ns at ss_100C_1v60 and ff_n40C_1v95. The
typical corner decides, as the table shows. ``scripts/spare_reach.tcl`` models a
clkbuf_16 leaf as 32 sdfrtp_1 clock pins on four arms of eight around the
buffer, with the wire of the drive table at each corner's resistance and the
buffer's input at 0.15 ns (0.25 ns at the slow corner). The two spare
flip-flops hang together at the end of a stub from the tip of one arm. Each
figure is the slowest clock pin edge on the leaf, the spare flip-flops included,
and the load counts the pins at the typical corner.

==============================  =========  =======  =======  =======
leaf                            load (pF)  tt (ns)  ss (ns)  ff (ns)
==============================  =========  =======  =======  =======
0.130 pF                        0.130      0.143    0.220    0.111
0.130 pF, one more 50 um away   0.143      0.156    0.239    0.121
0.130 pF, two more 50 um away   0.157      0.158    0.243    0.123
0.130 pF, two more 100 um away  0.178      0.169    0.258    0.131
0.110 pF, two more 100 um away  0.158      0.149    0.229    0.116
==============================  =========  =======  =======  =======

A leaf built up to the tree's 0.13 pF therefore has no room. One more flip-flop
50 um away takes its clock pins over sign-off's 0.15 ns at the typical corner.
With the load lumped at the buffer's output the same cases give 0.147 and
0.160 ns. The distributed wire keeps part of its capacitance behind its
resistance, which lowers the figures by about 0.004 ns but does not change the
result. To take two flip-flops 100 um away, a leaf must carry at most about
0.110 pF of its own.

The leaves that the builder gives the registers beside a group do not reach the
tree's load limit at the group: with the groups in, every group with a ``clk``
register pin within 60 um found a leaf within 100 um with room for two more
flip-flops at every corner. The clock tree stage therefore builds the ``clk``
tree with two stand-in sdfrtp_1 only at each group that has no register pin
within 60 um (30 of the 115 groups of L17), so that the builder gives those
groups a leaf and balances it with the rest, and removes the stand-ins once the
tree is built. Such a leaf drives nothing until a change uses it. A group whose
nearest leaf pin still lies more than 60 um away gets a clkbuf_16 leaf beside it
on the parent of that leaf (6 on L17), 40 um short of the rule because the trunk
cell placement can still move leaf drivers by up to 40 um. Stand-ins at every
group deepened the tree by two levels and took the insertion at the slow corner
over 3.5 ns.

These room leaves drive nothing, but their wire loads the parent. Where that
takes a parent's pins over the 0.40 ns clock-path limit at the slow corner on
the routed layout, the clock room stage hangs the room leaves that lie more than
40 um outside the box of the parent's other loads on a clkbuf_16 of their own,
on the parent's own parent net, so that they stay at the level of the tree
where they were (run r22: 5 of the 9 room leaves of
``clknet_7_42__f_clk_spine1_out`` and the 3 of
``clknet_7_29__f_clk_spine1_out``).
The group map (``scripts/spare_map.tcl``) checks the placed and routed layouts
for the reach of every logic cell, the ties, the open outputs and the leaf room
of every group.
