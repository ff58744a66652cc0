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
set physical_cells {^(TAPCELL|FILLER|DECAP)}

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
set not_applicable 0

proc result {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# an item that the stage of the database does not allow yet is neither
# passed nor failed
proc note {name detail} {
  puts "NOTE $name: not applicable, $detail"
  incr ::not_applicable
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
  } elseif {![regexp $physical_cells [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set synth_area [odb::dbDoubleProperty_find $block synth_cell_area]
if {$synth_area eq "NULL" || $core_area <= 0} {
  result utilization 0 "the database does not record the area at synthesis, or has no core"
} else {
  set start [expr {([$synth_area getValue] + $macro_area) / $core_area}]
  result utilization [expr {abs($start - $target_utilization) <= 0.005}] \
    [format "%.1f%% at the start (target %.0f%%), %.1f%% as placed without taps and fill" [expr {100 * $start}] \
      [expr {100 * $target_utilization}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}
result setting_utilization [expr {$core_utilization == $target_utilization}] "flow uses $core_utilization"

# outline
if {$core_width > 0} {
  set aspect [expr {$core_height / $core_width}]
} else {
  set aspect 0.0
}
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

# channels between stacked tile banks: each bank and the nearest bank above
# it that shares part of its width
set banks [dict filter $boxes key u_tile_bank*]
set pairs {}
dict for {lower lower_box} $banks {
  lassign $lower_box lx0 ly0 lx1 ly1
  set upper ""
  dict for {name box} $banks {
    lassign $box ux0 uy0 ux1 uy1
    if {$name eq $lower || min($lx1, $ux1) - max($lx0, $ux0) <= 1e-6 || $uy0 + $uy1 <= $ly0 + $ly1} {
      continue
    }
    if {$upper eq "" || $uy0 < [lindex [dict get $banks $upper] 1]} {
      set upper $name
    }
  }
  if {$upper ne ""} {
    lappend pairs [list $lower $upper]
  }
}
set channels {}
set gaps {}
set narrow 0
foreach pair $pairs {
  lassign $pair lower upper
  lassign [dict get $banks $lower] lx0 ly0 lx1 ly1
  lassign [dict get $banks $upper] ux0 uy0 ux1 uy1
  set gap [expr {$uy0 - $ly1}]
  if {$gap < $bank_channel - 1e-3} {
    incr narrow
  }
  if {$gap > 1e-6} {
    lappend channels [list [expr {max($lx0, $ux0)}] $ly1 [expr {min($lx1, $ux1)}] $uy0]
  }
  lappend gaps [format "%s under %s %.2f um" $lower $upper $gap]
}

# keep-outs around every macro, and the channels, free of rows and cells
set halos {}
dict for {wrapper box} $boxes {
  lassign $box x0 y0 x1 y1
  lappend halos [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
set rows_in_halos 0
set rows_in_channels 0
foreach row [$block getRows] {
  set row_box [microns [$row getBBox]]
  foreach halo $halos {
    if {[overlaps $row_box $halo]} {
      incr rows_in_halos
      break
    }
  }
  foreach channel $channels {
    if {[overlaps $row_box $channel]} {
      incr rows_in_channels
      break
    }
  }
}
set cells_in_halos 0
set cells_in_channels 0
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell_box [microns [$inst getBBox]]
  foreach halo $halos {
    if {[overlaps $cell_box $halo]} {
      incr cells_in_halos
      lappend intruders [$inst getName]
      break
    }
  }
  foreach channel $channels {
    if {[overlaps $cell_box $channel]} {
      incr cells_in_channels
      break
    }
  }
}
result keep_out [expr {$rows_in_halos == 0 && $cells_in_halos == 0}] \
  "$macro_halo um around each macro: $rows_in_halos rows and $cells_in_halos cells inside [lrange $intruders 0 3]"
result bank_channels [expr {[llength $pairs] > 0 && $narrow == 0 && $rows_in_channels == 0 && $cells_in_channels == 0}] \
  "[llength $pairs] stacked tile-bank pairs ([join $gaps ", "]), $narrow closer than $bank_channel um, $rows_in_channels rows and $cells_in_channels cells in the channels"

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
result pin_layers [expr {[llength $high_pins] == 0}] \
  "signal pins above M$top_signal_layer: [llength $high_pins] [lrange $high_pins 0 3]"

# a routed wire is an encoded path, so each net is decoded; a via leaves
# the decoder on the layer that it reaches
set decoder [odb::dbWireDecoder]
set layer_changes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set signal_nets 0
set routed_nets 0
set unrouted_nets {}
set high_nets {}
set wire_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted_nets [$net getName]
    continue
  }
  incr routed_nets
  set top 0
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op ni $layer_changes} {
      continue
    }
    set layer [[$decoder getLayer] getName]
    if {$layer ni $wire_layers} {
      lappend wire_layers $layer
    }
    set top [expr {max($top, [layer_number $layer])}]
  }
  if {$top > $top_signal_layer} {
    lappend high_nets [$net getName]
  }
}
if {$routed_nets == 0} {
  note signal_wires "no signal net is routed yet ($signal_nets nets)"
} else {
  result signal_wires [expr {[llength $high_nets] == 0}] \
    "$routed_nets of $signal_nets signal nets routed on [lsort -dictionary $wire_layers] (unrouted [lrange $unrouted_nets 0 1]), [llength $high_nets] above M$top_signal_layer [lrange $high_nets 0 3]"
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
result supply_layers $mesh "supply wires on [lsort $supply_layers_used], mesh wanted on $supply_layers"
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

# a cell that passes its input A to Y unchanged: the kit's buffers, and its
# HB delay cells, which the hold stage inserts as well
proc is_buffer {master} {
  return [expr {[string match BUF* $master] || [string match HB*xp67_* $master]}]
}

# scan: every flop a scan flop, its enable from scan_enable
set scan_flops {}
set plain_flops {}
set enable_loose 0
set si_open 0
set scan_enable_port [$block findBTerm scan_enable]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && [$net getBTerms] eq ""} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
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
result scan_flops [expr {[llength $scan_flops] > 0 && [llength $plain_flops] == 0 && $enable_loose == 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] without scan [lrange $plain_flops 0 3], $enable_loose not enabled by scan_enable"

# the driver of a scan input, past buffers: {flop name}, {port name},
# {cell name} or {open}, then the buffers passed
proc scan_source {iterm} {
  set buffers 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $buffers]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop [$inst getName] $buffers]
    } else {
      return [list cell "[$inst getName] ($master)" $buffers]
    }
  }
  return [list open "" $buffers]
}

# chains are stitched after the clock tree; each scan input must come from
# a scan flop's QN or a scan_in port through buffers alone
set chain_list [file join [file dirname $input] scan_chains.txt]
if {[llength $scan_flops] > 0 && $si_open == [llength $scan_flops]} {
  note scan_chains "no scan input connected yet, chains are stitched after the clock tree"
  note chain_list "chains not stitched yet"
} else {
  set sources [dict create]
  set bad_sources {}
  set most_buffers 0
  foreach inst $scan_flops {
    set source [scan_source [$inst findITerm SI]]
    dict set sources [$inst getName] $source
    lassign $source kind name buffers
    set most_buffers [expr {max($most_buffers, $buffers)}]
    if {$kind eq "cell" || ($kind eq "port" && ![string match scan_in* $name])} {
      lappend bad_sources "[$inst getName] from $name"
    }
  }
  result scan_chains [expr {[llength $scan_flops] > 0 && $si_open == 0 && [llength $bad_sources] == 0}] \
    "$si_open of [llength $scan_flops] scan inputs open, [llength $bad_sources] driven by other logic [lrange $bad_sources 0 3], at most $most_buffers buffers in a link"

  # the chain list written at stitching against the connections
  if {![file exists $chain_list]} {
    note chain_list "no $chain_list beside the database"
  } else {
    set listed [dict create]
    set differing {}
    set unparsed {}
    set lengths {}
    set chain -1
    set handle [open $chain_list]
    while {[gets $handle line] >= 0} {
      if {$chain < 0 && [regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+)$} $line - chain clock length]} {
        set previous_kind port
        set previous_name "scan_in\[$chain\]"
        set count 0
      } elseif {$chain >= 0 && $line eq "end"} {
        if {$count != $length} {
          lappend differing "chain $chain lists $count flops, header $length"
        }
        lappend lengths $count
        set chain -1
      } elseif {$chain >= 0 && [regexp {^\S+$} $line]} {
        incr count
        dict incr listed $line
        if {![dict exists $sources $line]} {
          lappend differing "$line is no scan flop"
        } else {
          lassign [dict get $sources $line] kind name
          if {$kind ne $previous_kind || $name ne $previous_name} {
            lappend differing "$line from $kind $name, listed after $previous_kind $previous_name"
          }
        }
        set previous_kind flop
        set previous_name $line
      } else {
        lappend unparsed $line
      }
    }
    close $handle
    if {$chain >= 0} {
      lappend unparsed "chain $chain has no end"
    }
    set repeated 0
    dict for {name count} $listed {
      if {$count > 1} {
        incr repeated
      }
    }
    set unlisted 0
    dict for {name source} $sources {
      if {![dict exists $listed $name]} {
        incr unlisted
      }
    }
    result chain_list [expr {[llength $lengths] > 0 && [llength $differing] == 0 && [llength $unparsed] == 0 && $repeated == 0 && $unlisted == 0}] \
      "[llength $lengths] chains of [join $lengths " "] flops in [file tail $chain_list], [llength $differing] links differ [lrange $differing 0 2], $unlisted flops unlisted, $repeated listed twice, [llength $unparsed] lines unparsed [lrange $unparsed 0 1]"
  }
}

# threshold mix
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp $physical_cells [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set share [expr {$logic_cells ? double($slvt_cells) / $logic_cells : 0.0}]
result vt_mix [expr {$logic_cells > 0 && $share <= $slvt_share_max}] \
  [format "%d of %d cells SLVT (%.1f%%, at most %.0f%%), taps and fill left out" $slvt_cells $logic_cells [expr {100 * $share}] [expr {100 * $slvt_share_max}]]

if {$failures > 0} {
  puts "floorplan check: $failures failed, $not_applicable not applicable"
  exit 1
}
if {$not_applicable > 0} {
  puts "floorplan check: all applicable items passed, $not_applicable not applicable"
} else {
  puts "floorplan check: all passed"
}
