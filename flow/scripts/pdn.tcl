source flow/scripts/load.tcl
open_stage $::env(FLOW_BUILD)/pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# followpin rails, M5 straps down to them, M8 and M9 mesh with block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# via arrays between M5 and M8 and between M8 and M9 are spread out, because
# the default arrays break the cut spacing of V6 and V8; the stack from M5
# to M8 keeps four rows, since its M6 landing must stay under 0.64 um tall
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply pins are M4 bars, reached from the M5 straps above them
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_2048x39} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

check_supply
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
