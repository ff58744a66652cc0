set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# chains 0 to 6 hold core flops and chain 7 the ring domain
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 4500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_input_delay {*}$ring_outside -max 4500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 4500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_output_delay {*}$ring_outside -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]
