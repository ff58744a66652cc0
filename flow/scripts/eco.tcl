source flow/scripts/load.tcl

# the routed database, timed on its own extracted wires. The scan-free
# constraints time the functional paths, the chains and the registers behind
# the clock gates at once, which neither sign-off mode does in OpenSTA alone,
# so that hold is judged for both modes here
set ::env(SDC) flow/constraints/scan_free.sdc
set ::clock_tree_built 1
read_libraries
read_db $::env(FLOW_BUILD)/route.odb
read_missing_libraries
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_BUILD)/eco_before.spef
# one read for each corner: read once, the parasitics annotate the slow
# corner alone and the fast corner's hold is timed without wires (route-11's
# ECO ended at +7.1 ps of hold, and its final database reads +3.3 ps)
read_spef -corner slow $::env(FLOW_BUILD)/eco_before.spef
read_spef -corner fast $::env(FLOW_BUILD)/eco_before.spef
read_constraints
check_constraints

# the scan ports carry the shift mode's budgets of 4.5 ns, which against the
# 941 ps period here read as setup misses of several ns; their setup is the
# shift mode's, at a 10 ns period
set_false_path -setup -from [get_ports {scan_in* scan_enable}]
set_false_path -setup -to [get_ports scan_out*]
set_cell_choice 0
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# cells on the data part of failing paths, by database name; the clock
# tree's cells stay as built, and without endpoints the capturing register
# is left out
proc path_cells {path_ends {endpoints 1}} {
  set cells {}
  foreach path_end $path_ends {
    set pins [[$path_end path] pins]
    if {!$endpoints} {
      set pins [lrange $pins 0 end-1]
    }
    foreach pin $pins {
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

# worst setup slack through a cell's outputs, in ps (the property is in the
# user's time unit)
proc output_setup_slack {inst} {
  set worst 1e6
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set slack [expr {[sta::time_ui_sta $slack] * 1e12}]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# an ASAP7 cell and its twins in the other flavors differ only in the implant
# layer, so a swap leaves every pin and wire where it is. LVT is the flow's
# flavor; SLVT speeds setup paths, RVT slows hold paths
set ::kept_lvt {}
set ::reverted {}
set ::swaps {}
proc swap_flavor {cells from to} {
  set swapped 0
  dict for {name inst} $cells {
    if {$to eq "SL" && [dict exists $::kept_lvt $name]} {
      continue
    }
    # a cell just taken back from SLVT gets one round before it slows
    if {$to eq "R" && [dict exists $::reverted $name]} {
      continue
    }
    set cell [get_name [$inst liberty_cell]]
    if {![regsub "_ASAP7_75t_$from\$" $cell "_ASAP7_75t_$to" twin]} {
      continue
    }
    # the clock gates and lockup latches keep their delay; flops and hold
    # buffers keep theirs against setup swaps, since hold through them was
    # repaired on the LVT delays, and may only slow down
    if {[regexp {^(ICG|DHL|DLL)} $cell]} {
      continue
    }
    if {$to eq "SL" && ([regexp {^(SDF|DFF)} $cell] || [regexp {(^|/)hold[0-9]+$} $name])} {
      continue
    }
    # a hold swap leaves cells alone whose outputs lie on near setup paths
    if {$to eq "R" && [output_setup_slack $inst] < $::eco_hold_setup_reserve} {
      continue
    }
    if {[replace_cell $inst $twin]} {
      dict set ::swaps $name $twin
      incr swapped
      if {$to eq "L"} {
        dict set ::kept_lvt $name 1
        dict set ::reverted $name 1
      }
    }
  }
  return $swapped
}

# setup margin, in ps on the flow's extraction, for the step to sign-off's
# extraction; route-3 passed sign-off's setup with +0.2 ps here, so the
# margin is a guess at the spread, which runs/ records run by run
set eco_setup_margin 5

# hold margin, in ps on the flow's extraction: sign-off's hold on route-6's
# routed database read within 0.1 ps of this extraction, and the margin also
# stands for the top level's view of the block. Route-10 ended at +5.1 ps
# here and read +4.5 ps at sign-off (shift mode, FF, a scan input, whose
# launch sign-off refers to the clock pin of the register that its
# constraints pick), so the margin keeps 2 ps over the 5 ps held at sign-off
set eco_hold_margin 7

# setup slack, in ps, that a cell's outputs keep before a hold swap slows
# it; the setup swaps of the next round repair what a hold swap costs
set eco_hold_setup_reserve 0

# paths count as failing below their margin
proc failing_paths {delay} {
  set limit [expr {$delay eq "max" ? $::eco_setup_margin : $::eco_hold_margin}]
  return [find_timing_paths -path_delay $delay -group_path_count 20000 -endpoint_path_count 1 -slack_max $limit]
}

# after an in-place swap of the A-scan budgets' reference register the
# incremental update kept a required time of 0 at the budgeted inputs, so
# the summary times the whole design again
proc slack_summary {} {
  sta::arrivals_invalid
  return "setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}

# setup: SLVT on the failing paths; hold: LVT again where an SLVT swap
# broke it, and RVT on the launching register and the cells of the path
for {set round 1} {$round <= 10} {incr round} {
  set ::reverted {}
  set setup_swaps [swap_flavor [path_cells [failing_paths max]] L SL]
  set hold_cells [path_cells [failing_paths min] 0]
  set back_swaps [swap_flavor $hold_cells SL L]
  set slow_swaps [swap_flavor $hold_cells L R]
  puts "eco round $round: $setup_swaps cells to SLVT, $back_swaps back to LVT, $slow_swaps to RVT, [slack_summary]"
  if {$setup_swaps == 0 && $back_swaps == 0 && $slow_swaps == 0} {
    break
  }
}
set flavors [dict create L 0 SL 0 R 0]
dict for {name master} $::swaps {
  regexp {_ASAP7_75t_([A-Z]+)$} $master - flavor
  dict incr flavors $flavor
}
puts "eco: [dict get $flavors SL] cells to SLVT, [dict get $flavors R] to RVT, [dict get $flavors L] back to LVT, [slack_summary]"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_checks -path_delay min -corner slow -format full_clock_expanded -digits 1

# extraction drops the router's patches from this session's database, so the
# swaps go to a list that a fresh session applies to the routed database
set list [open $::env(FLOW_BUILD)/eco_swaps.txt w]
foreach name [lsort [dict keys $::swaps]] {
  puts $list "$name [dict get $::swaps $name]"
}
close $list
puts "eco: [dict size $::swaps] cells in the swap list"
