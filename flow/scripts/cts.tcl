source flow/scripts/load.tcl
open_stage $::env(FLOW_BUILD)/placed.odb
set_cell_choice 1
set_wire_rc -clock -layer M5

# macros are taken off their clock nets and hung on the register tree after
# it is built, because the builder gives them a tree of their own that
# arrives well before the flops beside them
set block [ord::get_db_block]
set macro_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
  set neighbours {}
  foreach iterm [[$pin getNet] getITerms] {
    set flop [$iterm getInst]
    if {[string match SDFH* [[$flop getMaster] getName]] && [string first $wrapper [$flop getName]] == 0} {
      lappend neighbours $flop
    }
  }
  if {[llength $neighbours] == 0} {
    error "no port register of [$inst getName] shares its clock"
  }
  lappend macro_sinks [list $inst $neighbours]
  $pin disconnect
}

# each clock gate stands at the centre of the registers that it drives, so
# that its branch starts among its sinks rather than where its enable logic
# pulled it in placement
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] [expr {$sum_y / $sinks - [$master getHeight] / 2}]
  incr moved
}
puts "$moved clock gates moved to their sinks"
detailed_placement

# the gated branches get as many levels as the free ones, to keep the skew
# between them, and the hold buffers that it costs, small; clusters of at
# most 12 sinks within 20 um keep the leaf slew under the limit at TT
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 \
  -balance_levels -repair_clock_nets

proc distance {pin flop} {
  set box_a [$pin getBBox]
  set box_b [$flop getBBox]
  return [expr {abs([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2 + abs([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2}]
}

# each macro takes the leaf net of its wrapper's port register nearest to
# its clock pin
foreach entry $macro_sinks {
  lassign $entry macro neighbours
  set nearest ""
  foreach flop $neighbours {
    set gap [distance [$macro findITerm clk] $flop]
    if {$nearest eq "" || $gap < $best} {
      set nearest $flop
      set best $gap
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$macro findITerm clk] connect $leaf
  puts "[$macro getName] clocked from [$leaf getName], beside [$nearest getName]"
}

detailed_placement

# the port budgets and the propagated clocks follow the tree from here on
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1

# leaves within 44 ps under the latest 99.5% of sinks, in steps of about
# 18 ps at the slow corner
set clock_balance_share 0.995
set clock_balance_band 22.0
set clock_balance_rounds 4
set clock_pad_delay 18.0
set clock_split_slew 40.0
source flow/scripts/clock_balance.tcl
report_clock_skew -digits 1

source flow/scripts/port_balance.tcl
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup here; hold waits for the chains
if {$::env(REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 100
  set_cell_choice 0
  repair_timing -setup -repair_tns 100
  set_cell_choice 1
}

detailed_placement
check_placement -verbose
global_connect
check_supply

estimate_parasitics -placement
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_design_area

save_stage cts
