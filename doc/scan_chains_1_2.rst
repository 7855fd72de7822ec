.. This file is written by flow/stitch.tcl (make stitch) from the placed layout. Edit the script, not this file.

Scan chains
===========

32 chains hold the 25,584 scan flops of ``myeik_fme``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and is 799 to 800 flops long, 0.06% from the mean of 799.5 at most (the specification allows 2%). The chains are ordered by placement. Each takes a strip of the die, counted from the west, and runs north and south through it in 4 columns, so that both of its ends lie at the south edge, where the scan pins are. Once the clock tree stands, the inside of each chain's run of ``clk`` flops is put in order of the nets at the flops' clock pins, which keeps every chain's ends and length as listed here. A flop's scan input is fed from the output of the flop ahead of it, which is inverted (``QN``) on every scan flop of the kit.

The flops of the smaller clocks (``reg_clk``, ``tck``) lead chain 24, ahead of its ``clk`` flops, so that 1 lockup latches (``DLLx1_ASAP7_75t_L``) serve the whole design. A lockup latch is clocked by the flop ahead of it and is open while that clock is low, so the next clock's flop takes the bit half a shift period later, whatever the skew between the trees. The falling-edge flops (``u_tap.tdo$_DFF_N_``) come last among the flops of their clock. Each captures half a period after the rising-edge flop ahead of it and hands its bit to the next clock's flop half a period before that flop's rising edge, so it needs no lockup latch behind it. Each of the 7 synchronizer first stages is followed in its chain by its own second stage, so no chain ends on a first stage.

Chains
------

=====  =====  =================  ================================================================================  ================================================================================
Chain  Flops  Clocks             First flop                                                                        Last flop
=====  =====  =================  ================================================================================  ================================================================================
0      800    clk                ``g_slice[0].u_slice.u_queue.entry_data[9][45]$_DFFE_PP_``                        ``g_slice[0].u_slice.u_queue.entry_data[2][86]$_DFFE_PP_``
1      800    clk                ``g_slice[0].u_slice.u_cache.result_entry_data[1][7]$_DFFE_PP_``                  ``g_slice[0].u_slice.u_cache.result_entry_data[1][14]$_DFFE_PP_``
2      800    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][1]$_DFFE_PP_``              ``g_slice[1].u_slice.u_cache.g_macro[3].macro_wdata[11]$_DFFE_PP_``
3      800    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].u_sram.u_collar.bist_expect$_DFF_P_``     ``u_egress.g_lane[1].u_lane.slot[2][65]$_DFFE_PP_``
4      800    clk                ``u_egress.ship_inc[2]$_SDFF_PP0_``                                               ``u_egress.ship_inc[1]$_SDFF_PP0_``
5      799    clk                ``u_egress.s0_data[205]$_DFFE_PP_``                                               ``u_egress.s1_data[180]$_DFFE_PP_``
6      799    clk                ``u_egress.u_crc32.state[19]$_DFFE_PP_``                                          ``u_egress.u_crc32.state[16]$_DFFE_PP_``
7      800    clk                ``u_egress.u_crc32.state[27]$_DFFE_PP_``                                          ``u_egress.skid_user[22]$_DFFE_PP_``
8      800    clk                ``u_egress.s1_data[176]$_DFFE_PP_``                                               ``u_egress.s2_data[181]$_DFFE_PP_``
9      799    clk                ``u_egress.eg_tuser[30]$_DFFE_PP_``                                               ``u_egress.eg_tkeep[48]$_DFFE_PP_``
10     800    clk                ``g_slice[0].u_slice.u_queue.entry_data[4][95]$_DFFE_PP_``                        ``g_slice[0].u_slice.u_cache.g_macro[1].entry_data[0][43]$_DFFE_PP_``
11     800    clk                ``g_slice[0].u_slice.u_cache.g_macro[0].entry_data[0][83]$_DFFE_PP_``             ``g_slice[0].u_slice.u_cache.g_macro[2].u_sram.u_collar.compare_armed$_DFF_P_``
12     799    clk                ``u_phase_ctrl.ship_count[4]$_DFF_P_``                                            ``g_slice[1].u_slice.u_queue.entry_data[5][89]$_DFFE_PP_``
13     799    clk                ``g_slice[0].u_slice.u_queue.entry_data[12][87]$_DFFE_PP_``                       ``g_slice[0].u_slice.u_queue.entry_data[7][86]$_DFFE_PP_``
14     799    clk                ``g_slice[0].u_slice.u_cache.result_entry_data[1][1]$_DFFE_PP_``                  ``g_slice[0].u_slice.u_cache.g_macro[3].u_sram.u_collar.compare_expect$_DFF_P_``
15     799    clk                ``g_slice[0].u_slice.u_cache.g_macro[0].entry_data[1][34]$_DFFE_PP_``             ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][6]$_DFFE_PP_``
16     800    clk                ``g_slice[0].u_slice.u_cache.g_macro[1].u_sram.u_collar.compare_expect$_DFF_P_``  ``g_slice[0].u_slice.u_queue.entry_data[5][51]$_DFFE_PP_``
17     799    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].macro_wdata[14]$_DFFE_PP_``               ``g_slice[0].u_slice.u_cache.result_entry_data[2][5]$_DFFE_PP_``
18     799    clk                ``g_slice[0].u_slice.u_cache.g_macro[1].macro_wdata[63]$_DFFE_PP_``               ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[0][30]$_DFFE_PP_``
19     800    clk                ``g_slice[1].u_slice.u_queue.entry_data[14][55]$_DFFE_PP_``                       ``u_phase_ctrl.miss_count[31]$_DFF_P_``
20     800    clk                ``g_slice[0].u_slice.u_log.fifo_index[3][0]$_DFFE_PP_``                           ``g_slice[0].u_slice.u_log.g_log[0].macro_wdata[19]$_DFFE_PP_``
21     799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.return_data[61]$_DFFE_PP_``               ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[73]$_DFFE_PP_``
22     799    clk                ``g_slice[1].u_slice.u_queue.entry_data[15][1]$_DFFE_PP_``                        ``g_slice[1].u_slice.u_queue.entry_data[14][52]$_DFFE_PP_``
23     799    clk                ``u_phase_ctrl.drop_count[30]$_DFF_P_``                                           ``u_phase_ctrl.cross_rdata[7]$_DFFE_PP_``
24     800    reg_clk, tck, clk  ``u_reg_port.pin_addr[1]$_DFFE_PP_``                                              ``g_slice[1].u_slice.u_log.g_log[0].u_sram.u_collar.bist_expect$_DFF_P_``
25     800    clk                ``g_slice[1].u_slice.u_queue.entry_data[6][90]$_DFFE_PP_``                        ``g_slice[0].u_slice.u_harvester.u_ship.return_data[45]$_DFFE_PP_``
26     799    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].entry_data[1][51]$_DFFE_PP_``             ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][10]$_DFFE_PP_``
27     799    clk                ``g_slice[1].u_slice.u_cache.g_macro[2].entry_data[0][5]$_DFFE_PP_``              ``g_slice[1].u_slice.u_harvester.u_ship.decide_data[12]$_DFFE_PP_``
28     799    clk                ``g_slice[1].u_slice.u_cache.g_macro[2].macro_wdata[24]$_DFFE_PP_``               ``g_slice[1].u_slice.u_cache.g_macro[2].macro_wdata[92]$_DFFE_PP_``
29     800    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][83]$_DFFE_PP_``             ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][51]$_DFFE_PP_``
30     800    clk                ``g_slice[1].u_slice.u_cache.result_entry_data[0][23]$_DFFE_PP_``                 ``g_slice[1].u_slice.u_cache.g_macro[3].entry_data[1][10]$_DFFE_PP_``
31     799    clk                ``u_egress.g_lane[1].u_lane.slot[5][70]$_DFFE_PP_``                               ``u_egress.g_lane[0].u_lane.slot[7][48]$_DFFE_PP_``
=====  =====  =================  ================================================================================  ================================================================================

Lockup latches
--------------

====================  =====  =======  =====================================  ===============================
Latch                 Chain  Clock    After                                  Before
====================  =====  =======  =====================================  ===============================
``scan_lockup_24_0``  24     reg_clk  ``u_reg_port.pin_wdata[2]$_DFFE_PP_``  ``u_tap.dr_shift[0]$_DFFE_PP_``
====================  =====  =======  =====================================  ===============================

Flops left out
--------------

These flops have no scan twin in the kit, because they are reset asynchronously, and they stay out of the chains.

=========================================  =======================  =================================================================
Flop                                       Cell                     Reason
=========================================  =======================  =================================================================
``u_core_reset_sync.meta_n$_DFF_PN0_``     DFFASRHQNx1_ASAP7_75t_L  reset synchronizer, cleared asynchronously by its reset pin
``u_core_reset_sync.release_n$_DFF_PN0_``  DFFASRHQNx1_ASAP7_75t_L  reset synchronizer, cleared asynchronously by its reset pin
``u_port_reset_sync.meta_n$_DFF_PN0_``     DFFASRHQNx1_ASAP7_75t_L  reset synchronizer, cleared asynchronously by its reset pin
``u_port_reset_sync.release_n$_DFF_PN0_``  DFFASRHQNx1_ASAP7_75t_L  reset synchronizer, cleared asynchronously by its reset pin
``u_tap.instruction[0]$_DFFE_PN1P_``       DFFASRHQNx1_ASAP7_75t_L  TAP state or instruction register, reset asynchronously by trst_n
``u_tap.instruction[1]$_DFFE_PN0P_``       DFFASRHQNx1_ASAP7_75t_L  TAP state or instruction register, reset asynchronously by trst_n
``u_tap.instruction[2]$_DFFE_PN0P_``       DFFASRHQNx1_ASAP7_75t_L  TAP state or instruction register, reset asynchronously by trst_n
``u_tap.instruction[3]$_DFFE_PN0P_``       DFFASRHQNx1_ASAP7_75t_L  TAP state or instruction register, reset asynchronously by trst_n
``u_tap.state[0]$_DFF_PN0_``               DFFASRHQNx1_ASAP7_75t_L  TAP state or instruction register, reset asynchronously by trst_n
``u_tap.state[1]$_DFF_PN0_``               DFFASRHQNx1_ASAP7_75t_L  TAP state or instruction register, reset asynchronously by trst_n
``u_tap.state[2]$_DFF_PN0_``               DFFASRHQNx1_ASAP7_75t_L  TAP state or instruction register, reset asynchronously by trst_n
``u_tap.state[3]$_DFF_PN0_``               DFFASRHQNx1_ASAP7_75t_L  TAP state or instruction register, reset asynchronously by trst_n
``u_tap_reset_sync.meta_n$_DFF_PN0_``      DFFASRHQNx1_ASAP7_75t_L  reset synchronizer, cleared asynchronously by its reset pin
``u_tap_reset_sync.release_n$_DFF_PN0_``   DFFASRHQNx1_ASAP7_75t_L  reset synchronizer, cleared asynchronously by its reset pin
=========================================  =======================  =================================================================
