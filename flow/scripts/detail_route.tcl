source flow/scripts/load.tcl
set ::clock_tree_built 1
open_stage $::env(FLOW_BUILD)/grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
  -output_drc $::env(FLOW_BUILD)/logs/route_drc.rpt -droute_end_iter 10 -verbose 1

# one more round where the routed wires still break an antenna rule
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route \
    -output_drc $::env(FLOW_BUILD)/logs/route_drc_antenna.rpt -droute_end_iter 10 -verbose 1
  check_antennas
}

# the routes are kept before the fill, so that a failed fill costs no routing
save_stage route

# fill the rows, then the supply pins of the fillers
filler_placement $filler_cells
global_connect
check_supply

save_stage route
write_def $::env(FLOW_BUILD)/route.def
