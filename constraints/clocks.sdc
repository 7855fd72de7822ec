# core
create_clock -name clk -period 640 [get_ports clk]
set_clock_uncertainty -setup 19.2 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# tap
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 600 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]
