source flow/scripts/settings.tcl

# targets of the specification
set target_utilization 0.56
set target_aspect 1.5
set pin_sides {
  west  {ascan_*}
  east  {vel_* irq}
  south {ring_in_* ring_out_* scan_*}
  north {core_clk ring_clk core_reset_n ring_reset_n}
}
set macro_orientations {
  u_line_buffer MY u_delay_buffer MY u_tile_bank2 MY u_tile_bank3 MY
  u_tile_bank0 R0 u_tile_bank1 R0 u_queue R0
}
set top_signal_layer 7
set supply_layers {M8 M9}
set queue_strip_min 9.0
set slvt_share_max 0.25

set input $::env(CHECK_INPUT)
if {[file extension $input] eq ".def"} {
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $input
} else {
  read_db $input
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {box} {
  set dbu $::dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

proc layer_number {name} {
  if {[regexp {^M([0-9]+)$} $name - number]} {
    return $number
  }
  return 99
}

lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]

# utilization at the start, from the area at synthesis
set macro_area 0.0
set cell_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[regexp {^(u_[a-z_0-9]+)[./\\]+u_macro$} [$inst getName] - wrapper]} {
      dict set macros $wrapper $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set synth_area [odb::dbDoubleProperty_find $block synth_cell_area]
if {$synth_area eq "NULL"} {
  result utilization 0 "the database does not record the area at synthesis"
} else {
  set start [expr {([$synth_area getValue] + $macro_area) / $core_area}]
  result utilization [expr {abs($start - $target_utilization) <= 0.005}] \
    [format "%.1f%% at the start (target %.0f%%), %.1f%% as placed" [expr {100 * $start}] \
      [expr {100 * $target_utilization}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}
result setting_utilization [expr {$core_utilization == $target_utilization}] "flow uses $core_utilization"

# outline
set aspect [expr {$core_height / $core_width}]
result aspect [expr {abs($aspect - $target_aspect) <= 0.01}] \
  [format "core %.2f x %.2f um, height/width %.3f" $core_width $core_height $aspect]
result setting_aspect [expr {$core_aspect == $target_aspect}] "flow uses $core_aspect"

# macros inside the core, on the grid, apart, and oriented as drawn
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set boxes [dict create]
dict for {wrapper orientation} $macro_orientations {
  if {![dict exists $macros $wrapper]} {
    result macro_$wrapper 0 "no macro found"
    continue
  }
  set inst [dict get $macros $wrapper]
  set box [microns [$inst getBBox]]
  dict set boxes $wrapper $box
  lassign $box x0 y0 x1 y1
  set problems {}
  if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
    lappend problems "outside the core"
  }
  lassign [$inst getLocation] location_x location_y
  if {$location_x % $grid || $location_y % $grid} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ne $orientation} {
    lappend problems "orientation [$inst getOrient], drawn $orientation"
  }
  result macro_$wrapper [expr {[llength $problems] == 0}] \
    [format "%s at (%.2f %.2f) %s" [$inst getOrient] $x0 $y0 [join $problems ", "]]
}
set names [dict keys $boxes]
set overlapping {}
for {set i 0} {$i < [llength $names]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    if {[overlaps [dict get $boxes [lindex $names $i]] [dict get $boxes [lindex $names $j]]]} {
      lappend overlapping "[lindex $names $i]/[lindex $names $j]"
    }
  }
}
result macro_overlap [expr {[llength $overlapping] == 0}] "overlapping pairs: [llength $overlapping] $overlapping"

# arrangement of the drawing
if {[dict size $boxes] == 7} {
  lassign [dict get $boxes u_line_buffer] lb_x0 lb_y0 lb_x1 lb_y1
  lassign [dict get $boxes u_delay_buffer] db_x0 db_y0 db_x1 db_y1
  lassign [dict get $boxes u_tile_bank2] t2_x0 t2_y0 t2_x1 t2_y1
  lassign [dict get $boxes u_tile_bank3] t3_x0 t3_y0 t3_x1 t3_y1
  lassign [dict get $boxes u_tile_bank0] t0_x0 t0_y0 t0_x1 t0_y1
  lassign [dict get $boxes u_tile_bank1] t1_x0 t1_y0 t1_x1 t1_y1
  lassign [dict get $boxes u_queue] q_x0 q_y0 q_x1 q_y1
  set west [expr {abs($lb_x0 - $core_x0) < 0.1 && abs($db_x0 - $core_x0) < 0.1 && $lb_y0 > $db_y1}]
  set columns [expr {abs($t2_x0 - $t3_x0) < 0.1 && abs($t0_x0 - $t1_x0) < 0.1 && $t2_y0 >= $t3_y1 - 0.1 && $t0_y0 >= $t1_y1 - 0.1 && $t2_x1 < $t0_x0}]
  set strip [expr {$q_x0 - $t0_x1}]
  set east [expr {abs($q_x1 - $core_x1) < 0.1 && $strip >= $queue_strip_min}]
  result macro_arrangement [expr {$west && $columns && $east}] \
    [format "buffers west %s, bank columns %s, queue east %s with a %.1f um strip" \
      [expr {$west ? "yes" : "no"}] [expr {$columns ? "yes" : "no"}] [expr {$east ? "yes" : "no"}] $strip]
}

# keep-outs around every macro
set rows_inside 0
set cells_inside 0
dict for {wrapper box} $boxes {
  lassign $box x0 y0 x1 y1
  set keep_out [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
  foreach row [$block getRows] {
    if {[overlaps [microns [$row getBBox]] $keep_out]} {
      incr rows_inside
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [overlaps [microns [$inst getBBox]] $keep_out]} {
      incr cells_inside
    }
  }
}
result keep_out [expr {$rows_inside == 0 && $cells_inside == 0}] \
  "$macro_halo um around each macro: $rows_inside rows and $cells_inside cells inside"

# pins on the sides of the port table
set misplaced {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set box [microns [$bterm getBBox]]
  lassign $box x0 y0 x1 y1
  set actual [expr {$x0 <= $die_x0 + 1e-3 ? "west" : $x1 >= $die_x1 - 1e-3 ? "east" : $y0 <= $die_y0 + 1e-3 ? "south" : $y1 >= $die_y1 - 1e-3 ? "north" : "inside"}]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr placed_pins
  if {$actual ne $side} {
    lappend misplaced "$name ($actual, wanted $side)"
  }
}
result pin_sides [expr {[llength $misplaced] == 0 && $placed_pins > 0}] \
  "$placed_pins signal pins, misplaced [llength $misplaced]: [lrange $misplaced 0 7]"

# routing layers: signals up to M7, M8 and M9 for the supply alone
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > $top_signal_layer} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[layer_number [[$wire getTechLayer] getName]] > $top_signal_layer} {
        incr high_wires
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia] == 0 && [layer_number [[$shape getTechLayer] getName]] > $top_signal_layer} {
        incr high_wires
      }
    }
  }
}
set supply_layers_used {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [[$wire getTechLayer] getName]
        if {$layer ni $supply_layers_used} {
          lappend supply_layers_used $layer
        }
      }
    }
  }
}
set mesh 1
foreach layer $supply_layers {
  if {$layer ni $supply_layers_used} {
    set mesh 0
  }
}
result routing_layers [expr {[llength $high_pins] == 0 && $high_wires == 0 && $mesh}] \
  "pins above M$top_signal_layer: [llength $high_pins], signal wires above M$top_signal_layer: $high_wires, supply layers [lsort $supply_layers_used]"
set top_setting [lindex [split $signal_layers "-"] end]
set clock_setting [lindex [split $clock_layers "-"] end]
result setting_layers [expr {[layer_number $top_setting] <= $top_signal_layer && [layer_number $clock_setting] <= $top_signal_layer && $power_layers eq $supply_layers}] \
  "signals $signal_layers, clocks $clock_layers, supply $power_layers"

# supply pins on their nets
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
result supply_pins [expr {$unconnected == 0}] "$unconnected unconnected"

# scan: every flop a scan flop, its enable from scan_enable
set scan_flops 0
set plain_flops {}
set enable_loose 0
set si_open 0
set scan_enable_port [$block findBTerm scan_enable]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && [$net getBTerms] eq ""} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net NULL
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || $scan_enable_port eq "NULL" || [$scan_enable_port getNet] ne $net} {
      incr enable_loose
    }
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr si_open
    }
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain_flops [$inst getName]
  }
}
result scan_flops [expr {$scan_flops > 0 && [llength $plain_flops] == 0 && $enable_loose == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] without scan [lrange $plain_flops 0 3], $enable_loose not enabled by scan_enable"
# chains are stitched after the clock tree, so an unstitched database is open, not passed
set unchecked 0
if {$si_open == $scan_flops} {
  puts "OPEN scan_chains: not stitched yet, chains not checked"
  incr unchecked
} else {
  result scan_chains [expr {$si_open == 0}] "$si_open of $scan_flops scan inputs open"
}

# threshold mix
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 0.0}]
result vt_mix [expr {$share <= $slvt_share_max}] \
  [format "%d of %d cells SLVT (%.1f%%, at most %.0f%%)" $slvt_cells $logic_cells [expr {100 * $share}] [expr {100 * $slvt_share_max}]]

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
if {$unchecked > 0} {
  puts "floorplan check: all checked items passed, $unchecked not checked"
} else {
  puts "floorplan check: all passed"
}
