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

# fewer, stronger levels: leaf clusters of 30 sinks within 40 um behind
# BUFx16f, tree buffers 100 um apart, and no dummy loads, which only burn
# clock power
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 40 \
  -sink_clustering_buffer BUFx16f_ASAP7_75t_L -distance_between_buffers 100 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 60 \
  -dont_use_dummy_load -repair_clock_nets

proc distance {pin flop} {
  set box_a [$pin getBBox]
  set box_b [$flop getBBox]
  return [expr {abs([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2 + abs([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2}]
}

set dbu [$block getDbUnitsPerMicron]

# each macro gets a leaf buffer of its own beside its clock pin, fed from the
# net that feeds the leaf of its wrapper's port register nearest the pin, so
# it is clocked with that register. Hung on the leaf itself, the 25 fF pin at
# the end of a long wire took the leaf's slew to 88 ps at SS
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
  set feed $leaf
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set pin [$macro findITerm clk]
  $pin connect $feed
  lassign [$pin getAvgXY] - x y
  set outline [$macro getBBox]
  set x [expr {$x - [$outline xMin] < [$outline xMax] - $x ? [$outline xMin] - 2 * $dbu : [$outline xMax] + 2 * $dbu}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins [sta::find_pin "[$macro getName]/clk"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro_[$macro getName] -net_name clknet_macro_[$macro getName]
  puts "[$macro getName] clocked from [$feed getName], beside [$nearest getName]"
}

# each tree buffer sized to its load, the macros' 25 fF pins counted: the
# builder puts BUFx24 on many small nets, where BUFx12f is faster and takes
# a fifth of the power
set db [ord::get_db]
set resized [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {clkbuf_|delaybuf_} [$inst getName]] || ![regexp {^BUFx(12f|16f|24)_} $master]} {
    continue
  }
  set output [$inst findITerm Y]
  lassign [$output getAvgXY] - x y
  set xs [list $x]
  set ys [list $y]
  set load 0.0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set port [lindex [get_lib_pins "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"] 0]
    set load [expr {$load + [get_property $port capacitance]}]
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  # wire from the half perimeter, longer for many pins, at the M5 estimate
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set pins [llength $xs]
  set load [expr {$load + 0.172 * $span * ($pins > 3 ? sqrt($pins) / 1.5 : 1.0)}]
  set wanted [expr {$load < 25.0 ? "BUFx12f_ASAP7_75t_L" : ($load < 45.0 ? "BUFx16f_ASAP7_75t_L" : "BUFx24_ASAP7_75t_L")}]
  if {$wanted ne $master} {
    $inst swapMaster [$db findMaster $wanted]
    dict incr resized "$master to $wanted"
  }
}
puts "clock buffers resized: $resized"

# clock cells keep off the ends of rows. There the followpin rails are fed
# from one side only, and route-10's static drop peaked on tree buffers and
# clock gates standing at row ends beside the macros (7.9 mV on a trunk
# buffer at a row's first site), while no cell 3 um or more from a row end
# dropped over 5.8 mV. A gap of 6 um puts an M5 strap (5.4 um pitch) between
# a clock cell and the row's end
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set clock_row_end_gap [expr {int(ceil(6.0 * $dbu / $site_width)) * $site_width}]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_end_moves 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match clkbuf_* [$inst getName]] && ![string match ICG* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set width [$master getWidth]
  # the builder's new cells are not yet on rows: take the nearest row
  set y [$box yMin]
  set row_y ""
  dict for {candidate -} $row_spans {
    if {$row_y eq "" || abs($candidate - $y) < abs($row_y - $y)} {
      set row_y $candidate
    }
  }
  # the row segment nearest the cell, which legalizing would put it on
  set centre [expr {$x + $width / 2}]
  set nearest ""
  foreach span [dict get $row_spans $row_y] {
    lassign $span row_x0 row_x1
    set gap [expr {$centre < $row_x0 ? $row_x0 - $centre : ($centre > $row_x1 ? $centre - $row_x1 : 0)}]
    if {$nearest eq "" || $gap < $nearest_gap} {
      set nearest $span
      set nearest_gap $gap
    }
  }
  lassign $nearest row_x0 row_x1
  set low [expr {$row_x0 + $clock_row_end_gap}]
  set high [expr {$row_x1 - $clock_row_end_gap - $width}]
  if {$low > $high} {
    set target [expr {($row_x0 + $row_x1 - $width) / 2}]
  } else {
    set target [expr {min(max($x, $low), $high)}]
  }
  if {$target != $x || $row_y != $y} {
    $inst setLocation $target $row_y
    incr row_end_moves
  }
}
puts "$row_end_moves clock cells put on rows at least 6 um from their ends"

detailed_placement

# the legalizer may shift a moved cell back: count those left near an end
proc clock_cells_near_row_ends {block row_spans gap} {
  set near 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $row_spans [$box yMin]]} {
      continue
    }
    foreach span [dict get $row_spans [$box yMin]] {
      lassign $span row_x0 row_x1
      if {[$box xMin] >= $row_x0 && [$box xMax] <= $row_x1
          && ([$box xMin] - $row_x0 < $gap || $row_x1 - [$box xMax] < $gap)
          && $row_x1 - $row_x0 > 2 * $gap + [$box getDX]} {
        incr near
      }
    }
  }
  return $near
}
puts "clock cells within 6 um of a row end after legalizing: [clock_cells_near_row_ends $block $row_spans $clock_row_end_gap]"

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
# the flow judges clock slew at SS only: 65 ps there stands for about 50 ps at
# TT (route-8 read 64.9 ps at SS against 50.3 ps at TT on the same pin), which
# leaves room for extraction under the 60 ps limit
set clock_split_slew 65.0
# longest run of one split group along its leaf's longer axis, in um
set clock_split_span 30.0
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
