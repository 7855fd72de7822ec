# The three clocks are asynchronous. Each crossing is a level through a
# two-stage synchronizer, with its data held stable until the level is seen,
# so one core period bounds every crossing path and hold does not apply.

# register port request with address and write data
set_max_delay 640 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# core acknowledge with read data, and the core ready level
set_max_delay 640 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# memory test start level from the tap
set_max_delay 640 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# memory test busy and done levels with the held result
set_max_delay 640 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
