# Scan ports

# Give scan data 20% of the period of each chain's clock
set core_scan_in [lmap chain {0 1 2 3 4 5 6 7} { get_ports scan_in[$chain] }]
set core_scan_out [lmap chain {0 1 2 3 4 5 6 7} { get_ports scan_out[$chain] }]
set core_scan_budget [expr {0.2 * [get_property [get_clocks clk] period]}]
set_input_delay -max $core_scan_budget {*}$core_clock $core_scan_in
set_input_delay -min 0.0 {*}$core_clock $core_scan_in
set_output_delay -max $core_scan_budget {*}$core_clock $core_scan_out
set_output_delay -min 0.0 {*}$core_clock $core_scan_out
set ring_scan_budget [expr {0.2 * [get_property [get_clocks ring_clk] period]}]
set_input_delay -max $ring_scan_budget {*}$ring_clock [get_ports {scan_in[8]}]
set_input_delay -min 0.0 {*}$ring_clock [get_ports {scan_in[8]}]
set_output_delay -max $ring_scan_budget {*}$ring_clock [get_ports {scan_out[8]}]
set_output_delay -min 0.0 {*}$ring_clock [get_ports {scan_out[8]}]
