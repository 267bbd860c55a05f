r13: frozen outline and 16-sized clock cells, layouts L9 and L10
================================================================

The RTL of ca51c9c has 211 more cells than that of L7, and the floorplan, which
sized the core at 46% utilization, widened the die by one site to 3283.02 um.
That moved the east supply feed points, and CI's feed-point check failed. The
core is now fixed at 3262.32 x 1629.28 um, the outline of L7, and the size that
the target utilization would give is only reported.

Layout L9, the first on the frozen outline with the tree of r12, missed the
clock targets at the slow corner: insertion 4.083 ns and skew 0.621 ns. The
tree stage had foretold it (3.764 ns on estimated wires). The latest clock path
ran through a clkinv_8 driving 0.243 pF of routed wire with 0.408 ns edges,
then a clkbuf_16 of 0.588 ns, and the write port of the delay128 SRAM sat
behind clkbuf_8 stages that the builder had used to pad its branch. The
builder's result also moved by up to 0.45 ns for small changes of its inputs.

Tree-stage trials on the placement of L9 (``make clock-report`` on estimated
wires, insertion and late skew at ss):

=====  ========================================================  ===============
trial  change from the tree of r12                               ss ins / skew
=====  ========================================================  ===============
v1     no trunk inverters, builder starting at a port buffer     4.073 / 0.361
v3     clock nets not held to 0.30 ns                            3.429 / 0.355
v4     clkinv_16 and clkbuf_16 only                              3.008 / 0.239
v5     as v1, with clkbuf_16 only                                4.427 / 0.247
v6     v4 with leaves of 28 sinks                                3.459 / 0.300
v7     v4 with leaves of 36 sinks                                3.046 / 0.225
v8     v4, clock nets not held to 0.30 ns                        3.244 / 0.352
v9     v4 with leaves within 130 um                              3.329 / 0.281
=====  ========================================================  ===============

v1 and v5 show the inverter pair from the pin saving about 1 ns. v4 became the
flow's setting. The spread of v6 to v9 (3.0 to 3.5 ns) shows that the builder
stays sensitive to its inputs, so each layout is judged at the tree stage
before routing.

Layout L10 (v4, routed), project clock report on the extracted layout:

=========  ==============  ===========
corner     insertion (ns)  skew (ns)
=========  ==============  ===========
ss         3.150           0.383
tt         1.697           0.202
ff         1.171           0.132
=========  ==============  ===========

No clock pin was over its slew limit at any corner. The final stage's own
timing read a hold miss of 0.013 ns at the fast corner on a ring input
(``ring_in_data[6]`` to ``u_ring.data_bytes[22]``), where the routed repair, on
quick extraction for most nets, had seen none. The repair now extracts every
net exactly. A partial sign-off run on L10
(``signoff run signoff/bdet.toml --only slack,electrical,clocks``) passed all
three checks, with setup slack +1.018 ns and hold slack +0.081 ns.
No whole sign-off, DRC, LVS, trunk report or routing check was run on L10.
