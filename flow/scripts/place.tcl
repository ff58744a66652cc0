source flow/scripts/load.tcl
open_stage $::env(FLOW_BUILD)/global.odb
check_constraints

set_cell_choice 1
estimate_parasitics -placement

# repair in LVT first, then let SLVT take the paths that are left; CI
# leaves timing repair out to save time
repair_design
if {$::env(REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 100
  set_cell_choice 0
  repair_timing -setup -repair_tns 100
}

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_stage placed
