VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN myeik_fme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16000 6000 ) ;

COMPONENTS 20 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u_core.clockgate ICGx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - tie_low TIELOx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - u_intake.pin_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_intake.pin_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2600 2160 ) N ;
    - u_intake.pin_data\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3200 2160 ) N ;
    - u_reg_port.pin_addr\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - u_phase_ctrl.epoch\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 5600 2160 ) N ;
    - u_phase_ctrl.epoch\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 6200 2160 ) N ;
    - u_egress.eg_tdata\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 3240 ) N ;
    - u_egress.eg_tdata\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 8600 3240 ) N ;
    - u_egress.eg_tdata\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 9200 3240 ) N ;
    - u_egress.eg_tdata\[3\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 9800 3240 ) N ;
    - u_egress.eg_tdata\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 10400 3240 ) N ;
    - u_phase_ctrl.u_req_sync.meta$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11000 3240 ) N ;
    - u_egress.eg_tlast$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 3240 ) N ;
    - u_egress.eg_tvalid$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 13000 3240 ) N ;
    - port_buffer_scan_out0 BUFx2_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - port_buffer_scan_out1 BUFx2_ASAP7_75t_R + PLACED ( 5000 270 ) N ;
    - port_buffer_scan_out2 BUFx2_ASAP7_75t_R + PLACED ( 8000 270 ) N ;
END COMPONENTS

PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in\[0\] + NET scan_in\[0\] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in\[1\] + NET scan_in\[1\] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in\[2\] + NET scan_in\[2\] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out\[0\] + NET scan_out\[0\] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out\[1\] + NET scan_out\[1\] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out\[2\] + NET scan_out\[2\] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 24 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_intake.pin_data\[0\]$_DFF_P_ CLK ) ( u_intake.pin_data\[1\]$_DFF_P_ CLK ) ( u_intake.pin_data\[2\]$_DFF_P_ CLK ) ( u_phase_ctrl.epoch\[0\]$_DFFE_PP_ CLK ) ( u_phase_ctrl.epoch\[1\]$_DFFE_PP_ CLK ) ( u_egress.eg_tlast$_DFFE_PP_ CLK ) ( u_egress.eg_tvalid$_DFF_P_ CLK ) ( u_core.clockgate CLK ) + USE SIGNAL ;
    - clknet_gated ( u_core.clockgate GCLK ) ( u_egress.eg_tdata\[0\]$_DFFE_PP_ CLK ) ( u_egress.eg_tdata\[1\]$_DFFE_PP_ CLK ) ( u_egress.eg_tdata\[2\]$_DFFE_PP_ CLK ) ( u_egress.eg_tdata\[3\]$_DFFE_PP_ CLK ) ( u_egress.eg_tdata\[4\]$_DFFE_PP_ CLK ) ( u_phase_ctrl.u_req_sync.meta$_DFF_P_ CLK ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( u_reg_port.pin_addr\[0\]$_DFFE_PP_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core.clockgate SE ) ( u_intake.pin_data\[0\]$_DFF_P_ SE ) ( u_intake.pin_data\[1\]$_DFF_P_ SE ) ( u_intake.pin_data\[2\]$_DFF_P_ SE ) ( u_reg_port.pin_addr\[0\]$_DFFE_PP_ SE ) ( u_phase_ctrl.epoch\[0\]$_DFFE_PP_ SE ) ( u_phase_ctrl.epoch\[1\]$_DFFE_PP_ SE ) ( u_egress.eg_tdata\[0\]$_DFFE_PP_ SE ) ( u_egress.eg_tdata\[1\]$_DFFE_PP_ SE ) ( u_egress.eg_tdata\[2\]$_DFFE_PP_ SE ) ( u_egress.eg_tdata\[3\]$_DFFE_PP_ SE ) ( u_egress.eg_tdata\[4\]$_DFFE_PP_ SE ) ( u_phase_ctrl.u_req_sync.meta$_DFF_P_ SE ) ( u_egress.eg_tlast$_DFFE_PP_ SE ) + USE SIGNAL ;
    - tie_net ( tie_low L ) ( u_egress.eg_tlast$_DFFE_PP_ SI ) ( u_egress.eg_tvalid$_DFF_P_ D ) ( u_core.clockgate ENA ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in\[0\] ) ( u_intake.pin_data\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_net_a0 ( u_intake.pin_data\[0\]$_DFF_P_ QN ) ( u_intake.pin_data\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_net_a1 ( u_intake.pin_data\[1\]$_DFF_P_ QN ) ( u_intake.pin_data\[2\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_net_a2 ( u_intake.pin_data\[2\]$_DFF_P_ QN ) ( port_buffer_scan_out0 A ) + USE SIGNAL ;
    - scan_out\[0\] ( port_buffer_scan_out0 Y ) ( PIN scan_out\[0\] ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in\[1\] ) ( u_reg_port.pin_addr\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_net_r0 ( u_reg_port.pin_addr\[0\]$_DFFE_PP_ QN ) ( u_phase_ctrl.epoch\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_net_b0 ( u_phase_ctrl.epoch\[0\]$_DFFE_PP_ QN ) ( u_phase_ctrl.epoch\[1\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_net_b1 ( u_phase_ctrl.epoch\[1\]$_DFFE_PP_ QN ) ( port_buffer_scan_out1 A ) + USE SIGNAL ;
    - scan_out\[1\] ( port_buffer_scan_out1 Y ) ( PIN scan_out\[1\] ) + USE SIGNAL ;
    - scan_in\[2\] ( PIN scan_in\[2\] ) ( u_egress.eg_tdata\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_net_c0 ( u_egress.eg_tdata\[0\]$_DFFE_PP_ QN ) ( u_egress.eg_tdata\[1\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_net_c1 ( u_egress.eg_tdata\[1\]$_DFFE_PP_ QN ) ( u_egress.eg_tdata\[2\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_net_c2 ( u_egress.eg_tdata\[2\]$_DFFE_PP_ QN ) ( u_egress.eg_tdata\[3\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_net_c3 ( u_egress.eg_tdata\[3\]$_DFFE_PP_ QN ) ( u_egress.eg_tdata\[4\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - scan_net_c4 ( u_egress.eg_tdata\[4\]$_DFFE_PP_ QN ) ( u_phase_ctrl.u_req_sync.meta$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_net_c5 ( u_phase_ctrl.u_req_sync.meta$_DFF_P_ QN ) ( port_buffer_scan_out2 A ) + USE SIGNAL ;
    - scan_out\[2\] ( port_buffer_scan_out2 Y ) ( PIN scan_out\[2\] ) + USE SIGNAL ;
END NETS

END DESIGN
