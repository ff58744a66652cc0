source flow/scripts/load.tcl
open_stage $::env(FLOW_BUILD)/floorplan.odb

proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$wrapper\[./\]u_macro" [$inst getName]]} {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  error "no macro in $wrapper"
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# A-scan input on the west edge, between the line and delay buffers
lassign [macro_box u_delay_buffer] - - - delay_top
lassign [macro_box u_line_buffer] - line_bottom - -
set_io_pin_constraint -region left:[expr {$delay_top + 2}]-[expr {$line_bottom - 2}] \
  -pin_names [port_names {ascan_*}]

# velocity output and interrupt on the east edge, under the queue
lassign [macro_box u_queue] queue_left queue_bottom - -
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set_io_pin_constraint -region right:[expr {$core_bottom + 2}]-[expr {$queue_bottom - 2}] \
  -pin_names [port_names {vel_* irq}]

# ring and scan on the south edge, under the tile banks and the unwrapper
lassign [macro_box u_tile_bank3] pair1_left - - -
set_io_pin_constraint -region bottom:$pair1_left-$queue_left \
  -pin_names [port_names {ring_in_* ring_out_* scan_*}]

# clocks and resets on the north edge, above the lanes
lassign [macro_box u_line_buffer] - - line_right -
lassign [macro_box u_tile_bank2] pair1_left - - -
set_io_pin_constraint -region top:[expr {$line_right + 2}]-[expr {$pair1_left - 2}] \
  -pin_names [port_names {core_clk ring_clk core_reset_n ring_reset_n}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# the north pins follow the netlist in place_pins, so they are set where
# release 1.0's abstract has them, which the top level has wired to
foreach {name x} {core_clk 43.26 core_reset_n 43.356 ring_clk 43.452 ring_reset_n 43.548} {
  place_pin -pin_name $name -layer M5 -location [list $x 270.498] -pin_size {0.024 0.084}
}

save_stage pins
