source flow/scripts/load.tcl

# the routed database, timed in the functional mode on its own extracted wires
set ::clock_tree_built 1
read_libraries
read_db $::env(FLOW_BUILD)/route_hold.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/eco_before.spef
read_spef $::env(FLOW_BUILD)/eco_before.spef
read_constraints
set_cell_choice 0
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# cells on the data part of failing paths, by database name; the clock
# tree's cells stay as built
proc path_cells {path_ends} {
  set cells {}
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {[$inst liberty_cell] eq "NULL"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        continue
      }
      dict set cells [[$iterm getInst] getName] $inst
    }
  }
  return $cells
}

# an ASAP7 cell and its twin in the other flavor differ only in the implant
# layer, so a swap leaves every pin and wire where it is
set ::kept_lvt {}
set ::swaps {}
proc swap_flavor {cells from to} {
  set swapped 0
  dict for {name inst} $cells {
    if {$to eq "SL" && [dict exists $::kept_lvt $name]} {
      continue
    }
    set cell [get_name [$inst liberty_cell]]
    if {![regsub "_ASAP7_75t_$from\$" $cell "_ASAP7_75t_$to" twin]} {
      continue
    }
    # flops, clock gates and hold buffers keep their delay, since hold
    # through them was repaired on the LVT delays
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $cell] || [regexp {(^|/)hold[0-9]+$} $name]} {
      continue
    }
    if {[replace_cell $inst $twin]} {
      dict set ::swaps $name $twin
      incr swapped
      if {$to eq "L"} {
        dict set ::kept_lvt $name 1
      }
    }
  }
  return $swapped
}

# setup margin, in ps on the flow's extraction, for the step to sign-off's
# extraction; route-3 passed sign-off's setup with +0.2 ps here, so the
# margin is a guess at the spread, which runs/ records run by run
set eco_setup_margin 5

# setup paths count as failing below the setup margin, which stands for the
# step from the flow's extraction to sign-off's; hold paths below zero, since
# the routed hold repair kept its own margin
proc failing_paths {delay} {
  set limit [expr {$delay eq "max" ? $::eco_setup_margin : 0}]
  return [find_timing_paths -path_delay $delay -group_path_count 20000 -endpoint_path_count 1 -slack_max $limit]
}

# setup: SLVT on the failing paths, then LVT again where that broke hold
for {set round 1} {$round <= 8} {incr round} {
  set setup_swaps [swap_flavor [path_cells [failing_paths max]] L SL]
  set hold_swaps [swap_flavor [path_cells [failing_paths min]] SL L]
  puts "eco round $round: $setup_swaps cells to SLVT, $hold_swaps back to LVT, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  if {$setup_swaps == 0 && $hold_swaps == 0} {
    break
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

# extraction drops the router's patches from this session's database, so the
# swaps go to a list that a fresh session applies to the routed database
set list [open $::env(FLOW_BUILD)/eco_swaps.txt w]
foreach name [lsort [dict keys $::swaps]] {
  puts $list "$name [dict get $::swaps $name]"
}
close $list
puts "eco: [dict size $::swaps] cells in the swap list"
