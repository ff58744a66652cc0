set ::scan_free 1
source flow/constraints/func.sdc
source $constraints/scan.sdc

# the enable's setup is the shift mode's; here it is timed against the core
# period so that repair leaves its setup alone and reaches its hold on both
# clocks
set_input_delay {*}$core_outside -max 470 [get_ports scan_enable]
set_input_delay {*}$core_outside -min 0 [get_ports scan_enable]
set_input_delay {*}$ring_outside -max 4500 -add_delay [get_ports scan_enable]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_enable]
