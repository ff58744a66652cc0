source flow/scripts/load.tcl

# one corner a session: with both loaded, the fast view takes the slow
# corner's clock-to-output and hides hold at the next level up
set corner $::env(VIEW_CORNER)
set views $::env(FLOW_BUILD)/views
file mkdir $views

define_corners $corner
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/final.odb
set ::clock_tree_built 1
set ::timing_views 1
read_constraints

# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/doppler_engine_$corner.spef
read_spef $views/doppler_engine_$corner.spef

write_timing_model -library_name doppler_engine_$corner $views/doppler_engine_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/doppler_engine.lef
  write_verilog $views/doppler_engine.v
  write_sdc $views/doppler_engine.sdc
  report_worst_slack -max -digits 1
}
report_worst_slack -min -digits 1
