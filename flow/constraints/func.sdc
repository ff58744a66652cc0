set core_period 941
set ascan_budget 376
set velocity_budget 470
set ring_budget 4500
set ascan_load 5
set constraints flow/constraints

source $constraints/clocks.sdc

# scan shift off, except in the flow's hold stage, which reads
# scan_free.sdc so that repair also sees the chains and the registers
# behind the clock gates
if {![info exists ::scan_free]} {
  set_case_analysis 0 [get_ports scan_enable]
  # scan_in reaches only SI pins and the scan_out gates, which scan_enable
  # blocks in this mode, so it is held like a tied input
  set_case_analysis 0 [get_ports scan_in*]
}

source $constraints/electrical.sdc
source $constraints/ascan.sdc
source $constraints/velocity.sdc
source $constraints/ring.sdc
source $constraints/crossings.sdc
