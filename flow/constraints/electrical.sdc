source /opt/signoff/sdc.tcl

# drivers, left out of the hand-off timing views, since write_timing_model
# would count the clock port's driver into every arc
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# loads
set_load 10 [all_outputs]
set_load $ascan_load [get_ports ascan_ready]
set_load 20 [get_ports {vel_* irq}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram macros have a typical view only, so they carry twice the
# margin. A check's early derate scales its hold time, so it is above 1 to
# lengthen the hold check as the late one lengthens setup
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -late 1.10 -cell_check $macros
set_timing_derate -early 1.10 -cell_check $macros
