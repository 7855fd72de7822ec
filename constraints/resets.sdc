# Every reset is asserted asynchronously and released through its own
# two-stage synchronizer, so the pin is bounded to one period of the clock
# that releases it, and it has no hold relation to that clock.

# core reset pin
set_max_delay 640 -ignore_clock_latency -from [get_ports rst_n]
# released through the core reset synchronizer
set_false_path -hold -from [get_ports rst_n]

# register port reset
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
# released through the register port reset synchronizer
set_false_path -hold -from [get_ports reg_rst_n]

# tap reset, which also clears the tap controller directly
set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
# The integration notes require trst_n to rise at least half a tck period
# before the first rising tck edge at which tms is 0. Until that edge the
# controller's next state is Test-Logic-Reset, its reset value, so a release
# near an edge changes no register and removal needs no check.
set_false_path -hold -from [get_ports trst_n]
