# BALASORE-BDET sign-off limits, from the specification

kind = "block"
kit = "sky130hd"

# Ceiling at twice the planned 39,000 cells
cells = 78000

# Corners of the long-life grade
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# Static drop of 2% on each rail
[limits]
ir_drop_pct = 2.0

# Each SRAM counts 5 mW in the drop analysis
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# Signals stay on met1 to met4. Clock trunks use met5 as well, and this key also
# binds clock nets, so it stands at met5; the signal rule is the project's own check.
[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Maximum transition on data; clock paths have 0.40 ns in the SDC
[timing]
max_slew_ns = 0.75

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# Scan shift at 20 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Hop input from the channelizer, in both modes
[[timing.port]]
name = ["hop_tdata*", "hop_tuser*", "hop_tlast", "hop_tvalid", "hop_tready"]
modes = ["func", "shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# Descriptor output to the demodulator bank, in both modes
[[timing.port]]
name = ["desc_tdata*", "desc_tvalid", "desc_tready"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Register ring, in both modes
[[timing.port]]
name = ["ring_in_data*", "ring_in_valid", "ring_out_data*", "ring_out_valid"]
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan data at 20% of the shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Throughput and latency from the workload run
[[goal]]
figure = "bench_hop_cycles"
max = 4400

[[goal]]
figure = "bench_latency_cycles"
max = 5000

# Outline frozen with the RTL: 46% starting utilization with the macros, about 2:1
[[goal]]
figure = "die_area_um2"
min = 5380000
max = 5460000

# Power on the workload at the typical corner, at most 110 mW from release 2.0
[[goal]]
figure = "power_mw"
max = 110.0
