set core_period 10000
set ascan_budget 4500
set velocity_budget 4500
set ring_budget 4500
set ascan_load 10
set scan_budget 4500
set constraints flow/constraints

source $constraints/clocks.sdc

# scan shift on
set_case_analysis 1 [get_ports scan_enable]

source $constraints/electrical.sdc
source $constraints/ascan.sdc
source $constraints/velocity.sdc
source $constraints/ring.sdc
source $constraints/scan.sdc
source $constraints/crossings.sdc
