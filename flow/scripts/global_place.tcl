source flow/scripts/load.tcl
open_stage $::env(FLOW_BUILD)/scan.odb
check_constraints

# SLVT is kept back for the paths that LVT cannot close
set_cell_choice 1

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

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# legalised here too, so that the checks can read this stage
detailed_placement
global_connect
check_supply

save_stage global
