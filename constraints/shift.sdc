# Scan shift mode

# Create the core clock
# The falling edge sits at 55% of the period, as in functional mode, for the SRAM read data.
create_clock -name clk -period 50 -waveform {0 27.5} [get_ports clk]

# Create the ring clock
create_clock -name ring_clk -period 50 [get_ports ring_clk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift through the chains
set_case_analysis 1 [get_ports scan_en]
# Hold the internal resets inactive
set_case_analysis 1 [get_ports scan_mode]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/scan_ports.sdc
source constraints/crossings.sdc
