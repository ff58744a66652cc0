# floorplan
set core_utilization 0.56
set core_aspect 1.5
# the core of the RTL freeze (56% start, 1 : 1.5), held from then on
set frozen_core_width 178.956
set frozen_core_height 268.380
set die_margin 1.08
set site asap7sc7p5t
set macro_halo 1.08
# between vertically stacked tile banks; the halos fill it, so it holds
# no row and only wires
set bank_channel 2.16
set queue_strip 10.0
# the channel between the bank columns also carries the ports of all four banks
set unwrapper_min_width 15.0

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}
set clock_estimate_layer M5

# fill in every flavor, since a row beside an SLVT or RVT cell takes fill
# of its flavor
set filler_cells {}
foreach flavor {L SL R} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavor
  }
}

# placement
set place_density 0.60
set tap_distance 25
