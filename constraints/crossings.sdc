# Crossings and asynchronous inputs

set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# Resets
# rst_n and ring_rst_n clear registers at once and are released only through reset synchronizers. Each also
# reaches the data pin of the other domain's link reset synchronizer, which samples it at that domain's clock
# edges, so each is timed against that clock with no external delay. Its paths are bounded to one period of
# its own domain, and its paths into its own domain are crossings, which lose their hold check below. The hold
# check stays at the sampling synchronizer, where any delay that repair adds is harmless.
set_input_delay 0.0 -clock ring_clk [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Time ring_rst_n alike, against clk and bounded to one ring period
set_input_delay 0.0 -clock clk [get_ports ring_rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]

# Core to ring and back
# Every path between clk and ring_clk ends at a two-flop synchronizer, or carries FIFO data that a synchronized
# Gray pointer qualifies. A bound of one core period keeps each word ahead of its pointer and keeps the pointer
# bits within one cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Bound ring to core paths alike
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold between the two clocks, whose edges have no fixed relation; the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold from ring to core, for the reason above
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
