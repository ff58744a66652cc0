source flow/scripts/load.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_BUILD)/hold.odb placement
set_cell_choice 1

# M8 and M9 carry only the power mesh; M2 and M3 are kept for pin access,
# because the first routing crowded them while M6 and M7 stood nearly empty
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15

pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_BUILD)/logs/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# no timing repair here: hold is repaired on the routed wires and setup by
# flavor swaps after that, both on extracted parasitics

# diodes where the long nets need them, while the routes are still global
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect
check_supply

report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

save_stage grt
