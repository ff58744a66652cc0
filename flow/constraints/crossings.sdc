# each reset is launched against the clock of its own synchronizer, so that
# the bound below has a start
set_input_delay 0 -clock core_clk [get_ports core_reset_n]
set_input_delay 0 -clock ring_clk [get_ports ring_reset_n]

# the resets enter through two-stage synchronizers, so only the path to the
# first stage is bounded
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_reset_n ring_reset_n}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {core_reset_n ring_reset_n}]

# every crossing is a synchronizer or a word held while a synchronized toggle
# passes, so one core period keeps the bits of a held word together
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# core and ring clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# same bound for the ring to core direction
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# core and ring clocks are asynchronous
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
