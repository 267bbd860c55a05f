r10: clock tree for seven levels, layouts L5 to L7
===================================================

The tree of r09 met seven levels but not skew or insertion, and its clock gates
(sdlclkp_1) drove their split leaves at up to 1.18 ns. Three changes followed,
each judged in a partial sign-off before the next.

* L5: each clock gate drives one clkbuf_16 beside it, which drives the gate's
  leaves, so a gated branch passes port, root, half, quarter, eighth, gate
  driver and leaf, seven levels. The finish stage repairs timing on the routed
  design and routes again the nets that had left their layers.
* L6: the same tree on the frozen RTL (28,025 cells, 7,302 registers). An eighth
  net reached 0.780 ns at the slow corner (``clk_mid8295/A``).
* L7: the level above the mids splits the die in sixteen instead of eight, so
  each of those nets carries about half the wire.

=====================================  ================  ================  ================
figure                                 r09               L5                L7
=====================================  ================  ================  ================
sign-off slack, setup / hold (ns)      +0.507 / +0.056   +0.433 / +0.059   PASS 42 of 42
sign-off electrical                    FAIL (14 pins)    PASS              PASS
sign-off clock-pin slew, typical       210.81 ps         211.14 ps         212.18 ps
skew at ss, project script (ns)        1.581             0.878             0.782
insertion at ss, project script (ns)   6.007             5.347             5.073
skew / insertion at tt (ns)            0.784 / 3.093     0.486 / 2.815     0.427 / 2.671
skew / insertion at ff (ns)            0.498 / 2.042     0.328 / 1.882     0.288 / 1.774
clk buffer levels                      7                 7                 7
trunk-report faults                    239               308               310
signal nets with wire on met5          19                2                 3
DRC (sign-off)                         5 (npc.2)         0                 0
=====================================  ================  ================  ================

The partial run of L7 passed electrical, slack, grid, antenna, macros, power,
placement, routing, IR, LVS and DRC, and failed only the typical-corner clock
slew at the SRAM port leaves.

Insertion at the slow corner stays far over 3.5 ns. Each of the seven clkbuf_16
stages costs 0.4 to 0.9 ns at the slow corner with the 1.113 derate, on nets of
0.1 to 0.45 pF, many of them double-width met4 and met5 trunk wire. The
specification estimated about 3.26 ns for seven levels. None of three different
trees met both the level limit and the insertion (11 levels and 2.89 ns in r04,
7 levels and 6.01 ns in r09, 7 levels and 5.07 ns in L7), so both stand in
signoff/pending with these figures.

The trunk report counts routed wire on met1 to met3 at buffer pins (about 600 um
in all) and single-width tapers that the router leaves near pins
("could not keep their non-default rule away from pins"). Neither was cured in
these runs.
