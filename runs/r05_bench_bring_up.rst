r05: first full run of the testbench
====================================

The twelve runs of the testbench first ran on the complete RTL with ten
passing. The two failures were faults of the bench against the interface
specification, not of the RTL.

* ``test=reset_traffic``: ``ring_out_valid 0, expected 1 one ring_clk cycle after
  ring_in_valid``. The bench expected the ring node to pass bytes from the first
  ``ring_clk`` edge after ``ring_rst_n`` rises. The interface specification says
  that the node takes its first byte at the second edge after the first edge
  that samples the reset high, and that the first packet after a ring reset is
  done. The bench now drives idle bytes until then and expects done.
* ``test=reset_min`` from a random start: an assertion in the transform stage
  fired at 6 ns, on the first clock edge. The bench held ``rst_n`` low from time
  zero, so the simulator saw no falling edge and the asynchronous clears did not
  act before the first clock edge. The bench now lowers both resets 0.1 ns after
  time zero.

After the changes all twelve runs passed in sign-off's bench check (22 s):

============================================  ========  ==========================================
run                                           result    exercises
============================================  ========  ==========================================
test=workload                                 PASS      FIGURE hop_cycles 4375, latency_cycles 4687
test=cases, frame_gaps and first_hop          PASS      engine gaps 0, 1, 9, 285, first hops
test=cases, edges and seam                    PASS      map edges, seam rule
test=cases, preamble_reload and settings      PASS      taint, floors seeded again, settings in traffic
test=cases, backpressure, malformed, payload  PASS      back-pressure, malformed hops, map-mean test
test=reset_traffic                            PASS      each reset alone in traffic, first access after
test=reset_min (random start)                 PASS      minimum-length resets alone and together
test=reset_crossing (5 runs)                  PASS      a reset just before byte 5 of a ring write
                                                        and in each of the next 8 clk cycles, with
                                                        ring or core reset for a register write and
                                                        ring, core or both for a preamble write
============================================  ========  ==========================================
