set ::scan_free 1
source flow/constraints/func.sdc
source $constraints/scan.sdc

# the enable switches only while the clocks are stopped in test, so any
# budget serves here; it is timed so that hold repair reaches its pins
set_input_delay {*}$core_outside -max 470 [get_ports scan_enable]
set_input_delay {*}$core_outside -min 0 [get_ports scan_enable]
