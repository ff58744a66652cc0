source flow/scripts/load.tcl

# detailed route after the routed hold repair, in a fresh session without the
# timer: the router works out pin access from the legalized placement
set ::clock_tree_built 1
read_libraries
read_db $::env(FLOW_BUILD)/route_hold_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# the router, started on the routed block with only the repaired nets
# unrouted, stopped at the start of its third iteration on DRT-1231 (a pin
# without an access point) three times, each time on another scan flop's D
# pin that the repair had not touched and whose row neighbours had not changed
# (route-6); the pin access of that session found every pin accessible. So
# every wire comes off, and the router routes the whole block along the
# guides, those of the incremental global route on the repaired nets and the
# first global route's elsewhere
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "route hold: wires of $unrouted nets taken out"

detailed_route \
  -output_drc $::env(FLOW_BUILD)/logs/route_hold_drc.rpt -droute_end_iter 10 -verbose 1
check_antennas
save_stage route_hold_unfilled

filler_placement $filler_cells
global_connect
check_supply

save_stage route_hold
write_def $::env(FLOW_BUILD)/route_hold.def
