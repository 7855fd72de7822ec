.. This file is written by flow/stitch.tcl (make stitch) from the placed layout. Edit the script, not this file.

Scan chains
===========

32 chains hold the 25,968 scan flops of ``myeik_fme``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and is 811 to 812 flops long, 0.06% from the mean of 811.5 at most (the specification allows 2%). The chains are ordered by placement. Each takes a strip of the die, counted from the west, and runs north and south through it in 4 columns, so that both of its ends lie at the south edge, where the scan pins are. Once the clock tree stands, the inside of each chain's run of ``clk`` flops is put in order of the nets at the flops' clock pins, which keeps every chain's ends and length as listed here. A flop's scan input is fed from the output of the flop ahead of it, which is inverted (``QN``) on every scan flop of the kit.

The flops of the smaller clocks (``reg_clk``, ``tck``) lead chain 23, ahead of its ``clk`` flops, so that 1 lockup latches (``DLLx1_ASAP7_75t_L``) serve the whole design. A lockup latch is clocked by the flop ahead of it and is open while that clock is low, so the next clock's flop takes the bit half a shift period later, whatever the skew between the trees. The falling-edge flops (``u_tap.tdo$_DFF_N_``) come last among the flops of their clock. Each captures half a period after the rising-edge flop ahead of it and hands its bit to the next clock's flop half a period before that flop's rising edge, so it needs no lockup latch behind it. Each of the 7 synchronizer first stages is followed in its chain by its own second stage, so no chain ends on a first stage.

Chains
------

=====  =====  =================  ================================================================================  ================================================================================
Chain  Flops  Clocks             First flop                                                                        Last flop
=====  =====  =================  ================================================================================  ================================================================================
0      812    clk                ``g_slice[0].u_slice.u_queue.entry_data[3][88]$_DFFE_PP_``                        ``g_slice[0].u_slice.u_queue.entry_data[11][9]$_DFFE_PP_``
1      812    clk                ``g_slice[0].u_slice.u_cache.g_macro[1].entry_data[0][32]$_DFFE_PP_``             ``g_slice[0].u_slice.u_cache.result_entry_data[1][22]$_DFFE_PP_``
2      812    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].macro_wdata[18]$_DFFE_PP_``               ``u_phase_ctrl.ship_inc_q[0]$_DFF_P_``
3      812    clk                ``g_slice[1].u_slice.u_cache.result_entry_data[3][66]$_DFFE_PP_``                 ``u_egress.g_lane[1].u_lane.slot[4][66]$_DFFE_PP_``
4      812    clk                ``u_egress.g_lane[0].u_lane.slot[6][62]$_DFFE_PP_``                               ``u_egress.idle_count[1]$_DFF_P_``
5      811    clk                ``u_egress.ship_inc[1]$_SDFF_PP0_``                                               ``u_egress.flush_wait[0]$_DFFE_PP_``
6      811    clk                ``u_egress.s2_data[180]$_DFFE_PP_``                                               ``u_egress.u_crc32.state[5]$_DFFE_PP_``
7      812    clk                ``u_egress.u_crc32.state[29]$_DFFE_PP_``                                          ``u_egress.out_entries[0]$_DFFE_PP_``
8      812    clk                ``u_egress.s0_entries[2]$_DFFE_PP_``                                              ``u_egress.s1_data[180]$_DFFE_PP_``
9      811    clk                ``u_egress.eg_tuser[29]$_DFFE_PP_``                                               ``u_egress.eg_tkeep[60]$_DFFE_PP_``
10     812    clk                ``g_slice[0].u_slice.u_cache.g_macro[1].entry_data[0][82]$_DFFE_PP_``             ``g_slice[0].u_slice.u_cache.g_macro[2].entry_data[0][20]$_DFFE_PP_``
11     812    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][29]$_DFFE_PP_``             ``g_slice[0].u_slice.u_cache.g_macro[2].entry_data[0][18]$_DFFE_PP_``
12     811    clk                ``u_egress.ship_inc[2]$_SDFF_PP0_``                                               ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[36]$_DFFE_PP_``
13     811    clk                ``g_slice[0].u_slice.u_queue.entry_data[14][10]$_DFFE_PP_``                       ``g_slice[0].u_slice.u_queue.entry_data[2][9]$_DFFE_PP_``
14     811    clk                ``g_slice[0].u_slice.u_cache.g_macro[2].entry_data[1][32]$_DFFE_PP_``             ``g_slice[0].u_slice.u_cache.g_macro[3].u_sram.u_collar.bist_expect$_DFF_P_``
15     811    clk                ``g_slice[0].u_slice.u_cache.g_macro[2].entry_data[0][23]$_DFFE_PP_``             ``g_slice[0].u_slice.u_cache.g_macro[0].entry_data[0][21]$_DFFE_PP_``
16     812    clk                ``g_slice[0].u_slice.u_cache.g_macro[2].u_sram.u_collar.bist_data$_DFF_P_``       ``g_slice[0].u_slice.u_cache.g_macro[1].entry_data[1][54]$_DFFE_PP_``
17     811    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][27]$_DFFE_PP_``             ``g_slice[0].u_slice.u_cache.g_macro[1].u_sram.u_collar.bist_fail$_DFF_P_``
18     811    clk                ``g_slice[0].u_slice.u_cache.g_macro[1].entry_data[1][48]$_DFFE_PP_``             ``g_slice[0].u_slice.u_cache.g_macro[0].macro_wdata[43]$_DFFE_PP_``
19     812    clk                ``g_slice[1].u_slice.u_queue.entry_data[10][22]$_DFFE_PP_``                       ``u_phase_ctrl.cross_rdata[31]$_DFFE_PP_``
20     812    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].u_sram.u_collar.compare_expect$_DFF_P_``  ``g_slice[1].u_slice.u_queue.entry_data[3][41]$_DFFE_PP_``
21     811    clk                ``u_mbist_ctrl.fail_in[12]$_DFF_P_``                                              ``g_slice[1].u_slice.u_cache.g_macro[1].entry_data[0][116]$_DFFE_PP_``
22     811    clk                ``g_slice[0].u_slice.u_log.g_log[1].macro_wdata[18]$_DFFE_PP_``                   ``g_slice[1].u_slice.u_queue.entry_data[13][25]$_DFFE_PP_``
23     811    reg_clk, tck, clk  ``u_reg_port.reg_rdata[31]$_DFF_P_``                                              ``u_phase_ctrl.event_count[27]$_DFF_P_``
24     812    clk                ``u_phase_ctrl.cross_rdata[7]$_DFFE_PP_``                                         ``g_slice[1].u_slice.u_log.g_log[0].u_sram.u_collar.bist_data$_DFF_P_``
25     812    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[50]$_DFFE_PP_``               ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[24]$_DFFE_PP_``
26     811    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][17]$_DFFE_PP_``             ``g_slice[1].u_slice.u_cache.g_macro[3].macro_wdata[21]$_DFFE_PP_``
27     811    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].macro_wdata[69]$_DFFE_PP_``               ``g_slice[1].u_slice.u_cache.result_entry_data[2][66]$_DFFE_PP_``
28     811    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].macro_wdata[43]$_DFFE_PP_``               ``g_slice[1].u_slice.u_cache.g_macro[2].u_sram.u_collar.bist_fail$_DFF_P_``
29     812    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][14]$_DFFE_PP_``             ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][23]$_DFFE_PP_``
30     812    clk                ``g_slice[1].u_slice.u_cache.g_macro[1].macro_wdata[95]$_DFFE_PP_``               ``g_slice[1].u_slice.u_cache.g_macro[2].u_sram.u_collar.compare_expect$_DFF_P_``
31     811    clk                ``u_egress.g_lane[1].u_lane.slot[4][65]$_DFFE_PP_``                               ``u_egress.g_lane[0].u_lane.slot[1][57]$_DFFE_PP_``
=====  =====  =================  ================================================================================  ================================================================================

Lockup latches
--------------

====================  =====  =======  =====================================  ===============================
Latch                 Chain  Clock    After                                  Before
====================  =====  =======  =====================================  ===============================
``scan_lockup_23_0``  23     reg_clk  ``u_reg_port.pin_wdata[8]$_DFFE_PP_``  ``u_tap.dr_shift[1]$_DFFE_PP_``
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
