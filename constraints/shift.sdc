set here [file dirname [info script]]

# One tester source drives all three clock pins while the chains shift. The
# clocks are defined on their own pins, so that each port budget counts from
# its own tree, and are timed together without exceptions, so that every hop
# of a chain from one clock's flops to another's is checked for setup and hold.
create_clock -name clk -period 8000 [get_ports clk]
create_clock -name reg_clk -period 8000 [get_ports reg_clk]
create_clock -name tck -period 8000 [get_ports tck]
set_clock_uncertainty -setup 240 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan mode, chains shifting, clock gates open
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The tester holds every reset released while it shifts, so that the
# asynchronously cleared flops outside the chains keep their state.
set_case_analysis 1 [get_ports {rst_n reg_rst_n trst_n}]

source [file join $here environment.sdc]
source /opt/signoff/sdc.tcl

# Every data pin gets 40% of the shift period. The chains start and end
# mostly on core flops, so the scan pins count from the core clock.

# core pins
set core [at_mean_arrival clk]
set core_inputs [get_ports {evt_valid evt_data[*] eg_tready ftm_req_credit ftm_rsp_valid ftm_rsp_tag[*] ftm_rsp_data[*] scan_in[*]}]
set core_outputs [get_ports {evt_ready eg_tvalid eg_tdata[*] eg_tkeep[*] eg_tlast eg_tuser[*] ftm_req_valid ftm_req_index[*] ftm_req_tag[*] scan_out[*]}]
set_input_delay {*}$core -max 3200 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3200 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# register port
set port [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port -max 3200 $port_inputs
set_input_delay {*}$port -min 0 $port_inputs
set_output_delay {*}$port -max 3200 $port_outputs
set_output_delay {*}$port -min 0 $port_outputs

# tap
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 3200 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 3200 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]
