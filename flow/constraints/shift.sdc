set core_period 10000
set ascan_budget 4500
set velocity_budget 4500
set ring_budget 4500
set ascan_load 10
set scan_budget 4500
set constraints flow/constraints

source $constraints/clocks.sdc

source $constraints/electrical.sdc
source $constraints/ascan.sdc
source $constraints/velocity.sdc
source $constraints/ring.sdc
source $constraints/scan.sdc

# scan_enable is left free in this mode, so that its budget is timed to every
# flop and clock gate of both domains, and the functional paths are timed at
# the shift periods beside the chains
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_enable]
set_input_delay {*}$core_outside -min 0 [get_ports scan_enable]
set_input_delay {*}$ring_outside -max $scan_budget -add_delay [get_ports scan_enable]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_enable]

source $constraints/crossings.sdc
