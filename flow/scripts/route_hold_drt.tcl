source flow/scripts/load.tcl

# detailed route of the routed hold repair's changes, in a fresh session: the
# router works out pin access from the legalized placement and reroutes the
# nets whose wires route_hold.tcl took out, along the incremental global
# route's guides; every other net keeps its wires
set ::clock_tree_built 1
read_libraries
read_db $::env(FLOW_BUILD)/route_hold_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# cells on whose pins an earlier try of this stage stopped (DRT-1231, a pin
# without an access point, on a net that the repair did not touch): the
# wires of every signal net on them are routed again from the guides
set retry_list $::env(FLOW_BUILD)/route_hold_retry.txt
set retried 0
if {[file exists $retry_list]} {
  set block [ord::get_db_block]
  set list [open $retry_list]
  while {[gets $list name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "route hold: no instance $name from $retry_list"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr retried
      }
    }
  }
  close $list
}
puts "route hold: wires of $retried nets taken out on the cells of earlier tries"

detailed_route \
  -output_drc $::env(FLOW_BUILD)/logs/route_hold_drc.rpt -droute_end_iter 10 -verbose 1
check_antennas
save_stage route_hold_unfilled

filler_placement $filler_cells
global_connect
check_supply

save_stage route_hold
write_def $::env(FLOW_BUILD)/route_hold.def
