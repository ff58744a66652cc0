set core_outside [at_mean_arrival core_clk]

set ascan_inputs [get_ports {ascan_valid ascan_data* ascan_first ascan_offset* ascan_bscan_start ascan_bscan_end}]
set_input_delay {*}$core_outside -max $ascan_budget $ascan_inputs
set_input_delay {*}$core_outside -min 0 $ascan_inputs

set_output_delay {*}$core_outside -max $ascan_budget [get_ports ascan_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ascan_ready]
