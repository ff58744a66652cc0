source flow/scripts/load.tcl

read_libraries
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design doppler_engine
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas at synthesis
set cell_area 0.0
set macro_area 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set unit [lindex [split [$inst getName] "/."] 0]
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
dict for {unit area} $unit_area {
  if {$area > 50.0} {
    puts [format "  %-20s %8.1f um2" $unit $area]
  }
}

# buffers from synthesis go; repair inserts its own after placement
remove_buffers

# the outline is fixed since the RTL freeze: the core that the freeze's
# synthesis gave at the 56% start and 1 : 1.5. Repairs of the RTL since then
# fill it a little more, so the stage stops only where the synthesized area
# leaves the floorplan check's 0.5% about that start
set site_width 0.054
set row_height 0.27
set core_width $frozen_core_width
set core_height $frozen_core_height
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "start utilization %.3f of the fixed core, at most %.3f" $start_utilization [expr {$core_utilization + 0.005}]]
if {$start_utilization > $core_utilization + 0.005} {
  error [format "synthesized area %.1f um2 fills %.1f%% of the fixed core, more than %.1f%%" \
    [expr {$cell_area + $macro_area}] [expr {100 * $start_utilization}] [expr {100 * $core_utilization + 0.5}]]
}
set x0 $die_margin
set y0 $die_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$x1 + $die_margin}] [expr {$y1 + $die_margin}]] \
  -core_area [list $x0 $y0 $x1 $y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um" $core_width $core_height]

# macros by wrapper instance
proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper\[./\]u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro of $wrapper: found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# origins snap inwards, to the site in x and to 0.048 um in y, which puts the
# macro pins on M4 tracks
proc snap {value step direction} {
  if {$direction eq "ceil"} {
    return [expr {$step * ceil($value / $step - 1e-6)}]
  }
  return [expr {$step * floor($value / $step + 1e-6)}]
}

proc place_at {inst x y orientation {snap_x floor} {snap_y floor}} {
  set x [snap $x 0.054 $snap_x]
  set y [snap $y 0.048 $snap_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

set line_buffer [find_macro u_line_buffer]
set delay_buffer [find_macro u_delay_buffer]
set tile_bank0 [find_macro u_tile_bank0]
set tile_bank1 [find_macro u_tile_bank1]
set tile_bank2 [find_macro u_tile_bank2]
set tile_bank3 [find_macro u_tile_bank3]
set queue [find_macro u_queue]
lassign [macro_size $line_buffer] bank_width bank_height
lassign [macro_size $queue] queue_width queue_height

# region widths from the units that fill them: the lanes west of the tile
# banks, the unwrapper between the two bank columns
set free_width [expr {$core_width - 3 * $bank_width - $queue_width - $queue_strip}]
set lanes_area [expr {[dict get $unit_area u_kasai_front] + [dict get $unit_area u_line_buffer] + [dict get $unit_area u_delay_buffer]}]
set unwrapper_area [dict get $unit_area u_unwrapper]
foreach bank {u_tile_bank0 u_tile_bank1 u_tile_bank2 u_tile_bank3} {
  set unwrapper_area [expr {$unwrapper_area + [dict get $unit_area $bank]}]
}
set unwrapper_width [expr {$free_width * $unwrapper_area / ($lanes_area + $unwrapper_area)}]
if {$unwrapper_width < $unwrapper_min_width} {
  set unwrapper_width $unwrapper_min_width
}
set lanes_width [expr {$free_width - $unwrapper_width}]
puts [format "lanes %.1f um, unwrapper %.1f um" $lanes_width $unwrapper_width]

# west column: line buffer north, delay buffer south, pins facing the lanes
place_at $line_buffer $x0 [expr {$y1 - $bank_height}] MY ceil floor
place_at $delay_buffer $x0 $y0 MY ceil ceil

# tile columns facing each other across the unwrapper; the lower bank of
# each column stands a channel below the upper one, since the upper bank's
# lowest pin on M4 is too close to the lower bank's obstruction when they abut
set pair1_x [expr {$x0 + $bank_width + $lanes_width}]
place_at $tile_bank2 $pair1_x [expr {$y1 - $bank_height}] MY
place_at $tile_bank3 $pair1_x [expr {$y1 - 2 * $bank_height - $bank_channel}] MY
set pair0_x [expr {$pair1_x + $bank_width + $unwrapper_width}]
place_at $tile_bank0 $pair0_x [expr {$y1 - $bank_height}] R0
place_at $tile_bank1 $pair0_x [expr {$y1 - 2 * $bank_height - $bank_channel}] R0

# queue on the east edge, facing the strip that holds its port registers
place_at $queue [expr {$x1 - $queue_width}] [expr {$y1 - $queue_height}] R0

foreach inst [list $line_buffer $delay_buffer $tile_bank0 $tile_bank1 $tile_bank2 $tile_bank3 $queue] {
  $inst setPlacementStatus FIRM
}

# rows cut around the macros, then taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
