# Port budgets

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Hop input from the channelizer
set hop_inputs [get_ports {hop_tdata[*] hop_tuser[*] hop_tlast hop_tvalid}]
set_input_delay -max 5.6 {*}$core_clock $hop_inputs
set_input_delay -min 0.0 {*}$core_clock $hop_inputs
set_output_delay -max 5.6 {*}$core_clock [get_ports hop_tready]
set_output_delay -min 0.0 {*}$core_clock [get_ports hop_tready]

# Descriptor output to the demodulator bank
set desc_outputs [get_ports {desc_tdata[*] desc_tvalid}]
set_output_delay -max 5.0 {*}$core_clock $desc_outputs
set_output_delay -min 0.0 {*}$core_clock $desc_outputs
set_input_delay -max 5.0 {*}$core_clock [get_ports desc_tready]
set_input_delay -min 0.0 {*}$core_clock [get_ports desc_tready]

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay -max 16.0 {*}$ring_clock $ring_inputs
set_input_delay -min 0.0 {*}$ring_clock $ring_inputs
set_output_delay -max 16.0 {*}$ring_clock $ring_outputs
set_output_delay -min 0.0 {*}$ring_clock $ring_outputs
