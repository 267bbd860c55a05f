# Functional mode

# Create the core clock
# SRAM read data leaves the macro after the falling edge of clk and is captured at the next rising edge. The
# high time of clk may be 45% to 55% of the period, so the falling edge sits at the latest permitted point
# (55%, 6.875 ns) to give that path the shortest half cycle it can see.
create_clock -name clk -period 12.5 -waveform {0 6.875} [get_ports clk]

# Create the ring clock
create_clock -name ring_clk -period 40 [get_ports ring_clk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold the test pins
# The layout flow sets test_pins_free to leave scan_en and scan_mode free, so that their trees are built and the
# shift paths are repaired with the rest.
set test_pins_free [expr {[info exists ::test_pins_free] && $::test_pins_free}]
if {!$test_pins_free} {
    # Scan enable is low in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # Scan mode is low in functional operation
    set_case_analysis 0 [get_ports scan_mode]
}

source constraints/environment.sdc
source constraints/ports.sdc

# Time the test pins in the layout flow
# They settle long before capture, so they get the whole clk period. Scan data gets its share of the period.
if {$test_pins_free} {
    set_input_delay -max 0.0 {*}$core_clock [get_ports {scan_en scan_mode}]
    set_input_delay -min 0.0 {*}$core_clock [get_ports {scan_en scan_mode}]
    source constraints/scan_ports.sdc
} else {
    set core_scan_in [lmap chain {0 1 2 3 4 5 6 7} { get_ports scan_in[$chain] }]
    set core_scan_out [lmap chain {0 1 2 3 4 5 6 7} { get_ports scan_out[$chain] }]
    # Scan data does not move in functional mode, where scan_en holds every scan input off, so its paths are
    # only bounded, to one period of the chain's clock. Shift mode gives them their budgets.
    set_max_delay 12.5 -ignore_clock_latency -from $core_scan_in
    # No hold on scan data in functional mode, for the reason above
    set_false_path -hold -from $core_scan_in
    # Bound the core chains' outputs alike
    set_max_delay 12.5 -ignore_clock_latency -to $core_scan_out
    # No hold on the core chains' outputs in functional mode
    set_false_path -hold -to $core_scan_out
    # Bound the ring chain's input alike
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports {scan_in[8]}]
    # No hold on the ring chain's input in functional mode
    set_false_path -hold -from [get_ports {scan_in[8]}]
    # Bound the ring chain's output alike
    set_max_delay 40.0 -ignore_clock_latency -to [get_ports {scan_out[8]}]
    # No hold on the ring chain's output in functional mode
    set_false_path -hold -to [get_ports {scan_out[8]}]
}

source constraints/crossings.sdc
