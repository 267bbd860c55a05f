r07: operand register, descriptor head and the first mutants
=============================================================

The multiplier's first stage (16 x 8 partial products) was the worst path
before repair, at about -1.3 to -2.0 ns in both the engine's twiddles and the
spectral multiply. In the spectral multiply its operands came from the capture
flops of two macros far apart, so both operands are now registered beside the
multiplier. M grew from 6 to 7 cycles. The descriptor output register now
selects its next word ahead of the handshake, so ``desc_tready`` only picks
between two registered words.

=================================  ==========  ==========
figure                             before      after
=================================  ==========  ==========
P + T + M (cycles)                 24          25
hop_cycles (bench)                 4,375       4,376
latency_cycles (bench)             4,687       4,688
=================================  ==========  ==========

The bench figures are from sign-off's bench check on the commit that took in
the change (all 12 runs passed in 17 s). Both stay inside the specification's
4,400 and 5,000.

Mutants
-------

The first mutant run (``--only mutants,coverage``, 4 cores, 433 s) ran on the
working tree while this change was being made, so its RTL may differ from the
commit in these two units. Coverage passed its three items. The draw caught 26
of 30 over all modules (bar 26) and 17 of 20 in control logic (bar 14), with 4
proved equivalent and replaced, so both bars are met. Run r08 follows up the
survivors:

=====  ============================================================================
#      mutant
=====  ============================================================================
14     ``u_hop_input.overflow`` inverted in the late-TLAST branch
17     ``product_valid`` stuck at 1 in the engine's input valid
22     ``u_ring_fifo.u_write_pointer_sync.second_stage`` never reset
28     ``u_hop_input.head_waiting`` stuck at 0 in the sequencer's drop logic
90     ``u_map.map_done`` inverted where the refinement takes the peak
97     ``u_fft.stage[4].u_stage.out_inverse`` never reset
110    ``u_feeder.start`` stuck at 0 where the feeder takes the hop context
=====  ============================================================================
