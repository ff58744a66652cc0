source flow/scripts/load.tcl

# hold repair on the routed database, timed on its extracted wires; the
# scan-free constraints time the functional paths, the chains and the
# registers behind the clock gates at once, which neither sign-off mode
# does in OpenSTA alone
set ::env(SDC) flow/constraints/scan_free.sdc
set ::clock_tree_built 1
open_stage $::env(FLOW_BUILD)/route.odb $::env(FLOW_BUILD)/route.spef
check_constraints

# the scan ports carry the shift mode's budgets of 4.5 ns, which against the
# 941 ps period here read as setup misses of several ns and stop the hold
# repair on every path that shares them; their setup is the shift mode's
set_false_path -setup -from [get_ports {scan_in* scan_enable}]
set_false_path -setup -to [get_ports scan_out*]

set_cell_choice 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental

# hold buffers on input paths that miss setup come out before the repair,
# which puts back only those that hold needs on the extracted wires; the
# hold stage timed the port budgets on estimated wires, from a reference
# register that can lie tens of ps from the mean once extracted
set merged {}
set freed [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set pins [[$path_end path] pins]
  if {[llength [get_ports -quiet [get_full_name [lindex $pins 0]]]] == 0} {
    continue
  }
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[regexp {^hold[0-9]+$} $name] && ![dict exists $freed $name]} {
      set buffer [$block findInst $name]
      dict set freed $name 1
      lappend merged [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
    }
  }
}
if {[dict size $freed] > 0} {
  remove_buffers {*}[dict keys $freed]
}
puts "route hold: [dict size $freed] hold buffers taken off failing input paths"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# slew and load on the extracted wires, with a margin for the step to
# sign-off's extraction, ahead of the hold repair so that hold counts the
# new buffers
repair_design -slew_margin 10 -cap_margin 10
report_worst_slack -max -digits 1

repair_timing -hold -hold_margin $route_hold_margin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# new and resized cells, and the nets on their pins
set changed [dict create]
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  dict set changed $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $merged {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
puts "route hold: [dict size $changed] cells added or resized, [dict size $nets] nets to reroute"

# only the new and resized cells move in legalisation
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the detailed route runs in a session of its own (route_hold_drt.tcl)

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/logs/congestion_route_hold.rpt

# the database keeps the guides of the incremental global route for the
# detailed route's session, which does not load the timer (route-6 peaked at
# 46.9 GB of 47 with both in one session)
save_stage route_hold_grt
