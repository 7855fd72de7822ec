source /opt/signoff/sdc.tcl

# event bus
set core [at_mean_arrival clk]
set event_inputs [get_ports {evt_valid evt_data[*]}]
set_input_delay {*}$core -max 416 $event_inputs
set_input_delay {*}$core -min 0 $event_inputs
set_output_delay {*}$core -max 416 [get_ports evt_ready]
set_output_delay {*}$core -min 0 [get_ports evt_ready]

# egress
set egress_outputs [get_ports {eg_tvalid eg_tdata[*] eg_tkeep[*] eg_tlast eg_tuser[*]}]
set_input_delay {*}$core -max 320 [get_ports eg_tready]
set_input_delay {*}$core -min 0 [get_ports eg_tready]
set_output_delay {*}$core -max 320 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# flow-table memory
set table_inputs [get_ports {ftm_req_credit ftm_rsp_valid ftm_rsp_tag[*] ftm_rsp_data[*]}]
set table_outputs [get_ports {ftm_req_valid ftm_req_index[*] ftm_req_tag[*]}]
set_input_delay {*}$core -max 288 $table_inputs
set_input_delay {*}$core -min 0 $table_inputs
set_output_delay {*}$core -max 288 $table_outputs
set_output_delay {*}$core -min 0 $table_outputs

# register port
set port [at_mean_arrival reg_clk]
set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set port_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port -max 1600 $port_inputs
set_input_delay {*}$port -min 0 $port_inputs
set_output_delay {*}$port -max 1600 $port_outputs
set_output_delay {*}$port -min 0 $port_outputs

# tap
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# scan
# Outside shift the scan pins carry nothing. The scan inputs feed the first
# flop of each chain, whose clock the chain order decides, so they are taken
# as asynchronous and only bounded to one core period, with no hold check.
set scan_inputs [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 640 -from $scan_inputs
set_false_path -hold -from $scan_inputs
# The scan outputs keep the core clock's 40% budget so that every pin has a
# delay, and are cut, because the tester reads them only while it shifts.
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 256 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_false_path -to $scan_outputs
