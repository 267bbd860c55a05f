r12: inverter clock tree, layout L8
===================================

The seven-level trees of r09 to r11 missed insertion (5.07 ns) and skew
(0.78 ns) at the slow corner, and every SRAM port leaf missed the 0.15 ns
typical slew. Each clkbuf_16 stage there cost 0.4 to 0.9 ns at the aged slow
corner on 0.14 to 0.47 pF (r10). The tree was rebuilt with the level cap withdrawn.

* The ``clk`` pin drives a clkinv_16, which drives the 1,318 um met5 run to a
  second clkinv_16 at the root. The pair replaces the port buffer and the root
  and half levels of clkbuf_16.
* Below the root the tree builder uses clkinv_16, clkinv_8, clkbuf_16 and
  clkbuf_8, with leaves aimed at 0.16 ns edges at the slow corner.
* Each SRAM port has clkinv_16 leaves of at most 12 clock pins under one
  clkinv_16 parent beside its face. Each clock gate drives its registers through
  a clkinv_16 beside it and clkinv_16 leaves.

Each variant was judged at the tree stage with ``make clock-report`` on
estimated wires (``CLOCK_PARASITICS=placement``) at all three corners before
routing. Figures are insertion and late skew at ss_100C_1v60, and the typical
clock-pin slew result. Trials x1 to x3 used a clock wire capacitance of
0.16 fF/um. After the first routed layout showed trunk nets at a median of
0.19 fF/um with their pins, the setting became 0.20 fF/um for y2 on.

=====  ===================================================  ==============  =================
trial  change                                               ss ins / skew   tt clock-pin slew
=====  ===================================================  ==============  =================
x1     clkbuf_16 port buffer, two spine inverters, builder  3.222 / 0.267   1,710 pins over
x2     x1 with leaves aimed at 0.16 ns                      3.616 / 0.302   4 SRAM pins over
x3     x2 with clkinv_16 SRAM parents and leaves            3.125 / 0.223   pass
y1     x3, inverters only in the builder, inverter gates    3.550 / 0.223   pass
y2     x3 with inverter gate leaves (0.20 fF/um)            3.422 / 0.324   pass
y5     y2 with a clkinv_16 at the pin, one spine inverter   3.251 / 0.325   pass
y6     y5, leaves of 48 within 200 um                       3.269 / 0.258   pass
y7     y5, leaves aimed at 0.19 ns                          3.403 / 0.250   pass
y8     y5 without clkinv_8                                  3.476 / 0.325   pass
y9     y5, leaves of 24 within 120 um                       3.529 / 0.424   fail (ins.)
z1     y5 on the new RTL, clock nets held to 0.30 ns        3.350 / 0.251   pass
=====  ===================================================  ==============  =================

Layout L8 (y5, routed) on the RTL of ca51c9c, project clock report on the
extracted layout:

=========  ==============  ===========  ====================
corner     insertion (ns)  skew (ns)    clock-pin slew
=========  ==============  ===========  ====================
ss         3.492           0.508        pass (0.40 ns)
tt         1.870           0.275        pass (0.15 ns)
ff         1.270           0.179        pass (0.40 ns)
=========  ==============  ===========  ====================

The latest clock pin at ss was the write port of the delay128 SRAM, whose
branch the builder had padded with clkbuf_8 and clkbuf_16 stages. Stage by stage
at ss_100C_1v60, routed:

==============================  =========  ==========  =========  ==========
stage                           cell       load (pF)   slew (ns)  delay (ns)
==============================  =========  ==========  =========  ==========
clk pin to the pin inverter     port       0.048       0.221      0.155
pin inverter                    clkinv_16  0.269       0.292      0.302
root                            clkinv_16  0.240       0.251      0.324
builder level 1                 clkinv_8   0.101       0.202      0.276
builder level 2                 clkinv_16  0.407       0.400      0.347
builder level 3                 clkbuf_8   0.102       0.282      0.566
builder level 4                 clkbuf_16  0.179       0.288      0.477
builder leaf                    clkbuf_8   0.043       0.137      0.367
SRAM parent                     clkinv_16  0.035       0.060      0.111
SRAM leaf                       inv_16     0.013       0.039      0.070
==============================  =========  ==========  =========  ==========

Builder level 2 drove 0.41 pF with 0.400 ns edges, at the clock-path limit, and
its routed wire set the skew. The tree stage now holds every clock net to
0.30 ns while the builder runs (trial z1: skew 0.251 ns at the tree stage against
0.455 ns without). The routed timing repair swapped one SRAM leaf from clkinv_16
to inv_16 of the same drive.

The whole sign-off of L8 (``signoff run signoff/bdet.toml -j 8``, 23 minutes,
not recorded) passed 28 checks, DRC, LVS, rtl, slack, electrical, IR and gatesim
among them. Clocks failed only because its two pending rows for the typical SRAM
leaf slew no longer matched a failure, so the rows were removed, and record
failed because the run was not recorded. The rtl check passed with no retimed
entry (7 of 7 items). Setup slack was +0.851 ns and hold slack +0.016 ns, power
124.9 mW. The hold slack is thin, so the routed repair now aims at 0.08 ns
instead of 0.05 ns. The project's check_routing passed after the ECO stage, and
the trunk report still found 410 faults on L8.
