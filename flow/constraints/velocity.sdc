set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max $velocity_budget [get_ports vel_ready]
set_input_delay {*}$core_outside -min 0 [get_ports vel_ready]

set velocity_outputs [get_ports {vel_valid vel_phase* vel_mask* vel_first vel_last irq}]
set_output_delay {*}$core_outside -max $velocity_budget $velocity_outputs
set_output_delay {*}$core_outside -min 0 $velocity_outputs
