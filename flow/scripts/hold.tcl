source flow/scripts/load.tcl

# scan_enable is left free here, so that hold repair sees the functional
# paths, the chains, and the registers behind the clock gates, which shift
# mode stops in the timer; the margin covers the step to extracted wires
set ::env(SDC) flow/constraints/scan_free.sdc
set ::clock_tree_built 1
open_stage $::env(FLOW_BUILD)/stitched.odb placement
check_constraints
set_cell_choice 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min -digits 1

# scan_enable is constant in the earlier stages, so its net of every flop
# gets its buffer tree only here. The margin covers the step from estimated
# to extracted wires: route-5 read 310 ps here on a net that sign-off's
# extraction put at 354.5 ps, over the library's 320 ps at SS
repair_design -slew_margin 20 -cap_margin 10
# the kit's HB2xp67 gives 1.75 times the delay of a BUFx2 at FF in the same
# area; the platform bars every xp cell, this one too. HB4xp67 halved the
# count again, but its 35 ps steps overshot and cost 40 ps of setup at
# global route
unset_dont_use [get_lib_cells */HB2xp67_ASAP7_75t_L]
# a scan input's hold path is its port buffer and one long wire to the
# first SI pin of its chain, which no routed swap can slow once both cells
# are RVT. Route-13's scan_in[2] read +20.1 ps here and -1.4 ps on its
# routed wires: the estimate put 18 ps more on that wire than extraction
# did, and the budgets' reference register arrived 12 ps earlier there.
# These paths are repaired here to 20 ps more than the margin below, which
# costs them nothing, since their setup is the shift mode's 4.5 ns budget
set scan_hold_extra 20
set_input_delay {*}[at_mean_arrival core_clk] -min -$scan_hold_extra \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min -$scan_hold_extra [get_ports {scan_in[7]}]
proc report_scan_hold {} {
  foreach port [get_ports scan_in*] {
    set path_end [find_timing_paths -path_delay min -from $port -corner fast]
    puts "scan hold: [get_full_name $port] to [get_full_name [$path_end pin]] [format %.1f [expr {[$path_end slack] * 1e12}]] ps"
  }
}
report_scan_hold

# route-8 read +7.7 ps here with a 10 ps margin and -6.4 ps on its routed
# wires, a step of 14 ps that the routed ECO then paid in RVT swaps
repair_timing -hold -hold_margin 15 -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect
check_supply

estimate_parasitics -placement
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_worst_slack -min -digits 1
report_scan_hold
report_design_area

save_stage hold
