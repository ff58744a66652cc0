source flow/scripts/load.tcl
open_stage $::env(FLOW_BUILD)/scan.odb
check_constraints

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*}
set_dont_use $dont_use

# SLVT is kept back for the paths that LVT cannot close
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# every switching port gets a buffer beside its pin; buffer_ports leaves out
# scan_enable, which is held by case analysis, so its buffer is made here
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_enable] getNet]
set buffered [odb::dbNet_create $block scan_enable_buffered]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_enable_buffer]
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered
global_connect

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
save_stage global

estimate_parasitics -placement
repair_design

# CI stops short of timing repair, which takes most of this stage's hour
if {$::env(REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 100
  unset_dont_use $slvt
  set_dont_use $dont_use
  repair_timing -setup -repair_tns 100
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply

estimate_parasitics -placement
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage placed
