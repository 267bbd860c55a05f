r08: mutant survivors, four-state check and scan shift
======================================================

The first mutant draw (r07) left seven survivors. Each was read in its own run
log to see why no bench run failed.

=====  =================================================  ========================================
#      mutant                                             outcome
=====  =================================================  ========================================
14     ``overflow`` inverted in the late-TLAST branch     caught in run 5 by a 200-beat hop followed
                                                          by a hop whose window holds a burst
28     ``head_waiting`` stuck at 0 in the drop logic      the drop rule is now tested by cutting a
                                                          hop short while a hop of its carrier
                                                          waits, which the RTL of 382e61e fails and
                                                          the current RTL passes
31     floor bit inverted in the floor update (new in     caught in run 2 by a quiet carrier whose
       the draw)                                          floor stays at zero before a clean burst
110    feeder ``start`` stuck at 0 for the hop context    dead logic, because nothing read the
                                                          context of a forward frame, so the register
                                                          was removed (bd37bc6)
17     ``product_valid`` stuck at 1 in the engine's       not observable, argued below
       input valid
22     write-pointer synchronizer's second stage never    not observable, argued below
       reset
90     ``map_done`` inverted where the peak is taken      not observable, argued below
97     stage 4 ``out_inverse`` never reset                not observable, argued below
=====  =================================================  ========================================

Mutants 17, 22 and 97 change only what the first clock edges of a reset
flush. With ``product_valid`` low the multiply's index pipeline holds 0, and an
engine input of index 0 neither starts a butterfly nor ends a block, so a stuck
valid changes nothing. The synchronizer's second stage and stage 4's inverse
flag take 0 from their inputs at the first edge in reset. The specification
requires each reset to last at least 3 ``ring_clk`` cycles with both clocks
running, which gives at least 9 ``clk`` edges. Mutant 90 loads the peak in every
cycle but the one with ``map_done``. The running peak is final one cycle before
``map_done`` and next changes more than 500 cycles later, while the decision
reads it in its first 28 steps, so the loaded value is the same at every use.

After the new cases the draw caught 28 of 30 over all modules (bar 26) and 17
of 20 in control logic (bar 14), in 358 s on 4 cores. After the dead context
register was removed (bd37bc6), a run of coverage and mutants on f768969 gave:

=================================  ===========  ======
figure                             value        bar
=================================  ===========  ======
lines covered                      99.9%        90%
branches covered                   99.8%        90%
mutants caught, all modules        28 of 30     26
mutants caught, control logic      18 of 20     14
=================================  ===========  ======

The survivors are 17, 22, 90 and 97, argued above.

The bench kept its twelve runs (19 s in all).

Four-state check
----------------

``make xcheck`` runs the RTL in the four-state simulator from power-up with
every register unknown, applies both resets at the minimum length and then each
reset alone, and sends two hops after each. No control output (``hop_tready``,
``desc_tvalid``, ``ring_out_valid``, ``scan_out``) was unknown after reset in
37,078 ``clk`` and 11,586 ``ring_clk`` cycles. ``make xcheck-bad`` removes the
descriptor count's reset in a copy of the RTL and fails with ``desc_tvalid is x
at 162.5 ns``. The preamble is never written in this run, so no hop reaches a
detection in four states, and ``desc_tdata`` and ``ring_out_data`` are not
checked.

Scan shift
----------

``make scan-check`` holds ``scan_mode`` and ``scan_en`` high on the placed
netlist and shifts a random pattern through every chain. All nine chains
returned their own pattern after exactly their traced length: eight of 870 on
``clk`` and one of 273 on ``ring_clk``, 7,233 scan flip-flops in all. ``make
scan-check-bad`` swaps ``scan_in[0]`` and ``scan_in[1]`` in a copy of the netlist
and fails. The check shifts only. Capture cycles and real delays are not
simulated.
