.. This file is written by flow/stitch.tcl (make stitch) from the placed layout. Edit the script, not this file.

Scan chains
===========

32 chains hold the 25,580 scan flops of ``myeik_fme``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and is 799 to 800 flops long, 0.08% from the mean of 799.4 at most (the specification allows 2%). The chains are ordered by placement. Each takes a strip of the die, counted from the west, and runs north and south through it in 4 columns, so that both of its ends lie at the south edge, where the scan pins are. Once the clock tree stands, the inside of each chain's run of ``clk`` flops is put in order of the nets at the flops' clock pins, which keeps every chain's ends and length as listed here. A flop's scan input is fed from the output of the flop ahead of it, which is inverted (``QN``) on every scan flop of the kit.

The flops of the smaller clocks (``reg_clk``, ``tck``) lead chain 13, ahead of its ``clk`` flops, so that 1 lockup latches (``DLLx1_ASAP7_75t_L``) serve the whole design. A lockup latch is clocked by the flop ahead of it and is open while that clock is low, so the next clock's flop takes the bit half a shift period later, whatever the skew between the trees. The falling-edge flops (``u_tap.tdo$_DFF_N_``) come last among the flops of their clock. Each captures half a period after the rising-edge flop ahead of it and hands its bit to the next clock's flop half a period before that flop's rising edge, so it needs no lockup latch behind it. Each of the 7 synchronizer first stages is followed in its chain by its own second stage, so no chain ends on a first stage.

Chains
------

=====  =====  =================  =====================================================================  ================================================================================
Chain  Flops  Clocks             First flop                                                             Last flop
=====  =====  =================  =====================================================================  ================================================================================
0      800    clk                ``g_slice[0].u_slice.u_cache.g_macro[2].entry_data[0][96]$_DFFE_PP_``  ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[0][13]$_DFFE_PP_``
1      800    clk                ``g_slice[1].u_slice.u_queue.entry_data[8][10]$_DFFE_PP_``             ``g_slice[1].u_slice.u_queue.entry_data[6][1]$_DFFE_PP_``
2      799    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][12]$_DFFE_PP_``  ``u_egress.g_lane[0].u_lane.lane_mid_data[43]$_DFF_P_``
3      799    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[0][34]$_DFFE_PP_``  ``g_slice[0].u_slice.u_cache.g_macro[3].u_sram.u_collar.bist_expect$_DFF_P_``
4      800    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[11]$_DFFE_PP_``    ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[14]$_DFFE_PP_``
5      799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.return_data[60]$_DFFE_PP_``    ``g_slice[0].u_slice.u_harvester.u_ship.return_data[33]$_DFFE_PP_``
6      799    clk                ``u_egress.g_lane[1].u_lane.slot[4][5]$_DFFE_PP_``                     ``u_egress.g_lane[1].u_lane.slot[7][31]$_DFFE_PP_``
7      799    clk                ``u_egress.flush_waiting$_DFFE_PP_``                                   ``u_egress.eg_tuser[7]$_DFFE_PP_``
8      799    clk                ``u_egress.eg_tuser[19]$_DFFE_PP_``                                    ``u_egress.eg_tuser[26]$_DFFE_PP_``
9      800    clk                ``u_egress.u_crc32.state[25]$_DFFE_PP_``                               ``u_egress.u_crc32.state[19]$_DFFE_PP_``
10     799    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[0][15]$_DFFE_PP_``  ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[0][12]$_DFFE_PP_``
11     800    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][23]$_DFFE_PP_``  ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[14]$_DFFE_PP_``
12     799    clk                ``g_slice[0].u_slice.u_queue.entry_data[10][48]$_DFFE_PP_``            ``g_slice[0].u_slice.u_queue.entry_data[10][80]$_DFFE_PP_``
13     800    reg_clk, tck, clk  ``u_reg_port.pin_wdata[7]$_DFFE_PP_``                                  ``g_slice[0].u_slice.u_log.g_log[1].u_sram.u_collar.bist_select[0]$_DFF_P_``
14     799    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[0][6]$_DFFE_PP_``   ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[0][9]$_DFFE_PP_``
15     799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[65]$_DFFE_PP_``    ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[2]$_DFFE_PP_``
16     800    clk                ``g_slice[0].u_slice.u_queue.entry_data[9][88]$_DFFE_PP_``             ``g_slice[0].u_slice.u_queue.entry_data[9][86]$_DFFE_PP_``
17     799    clk                ``u_intake.repeater_data[12]$_DFF_P_``                                 ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[0][55]$_DFFE_PP_``
18     800    clk                ``g_slice[0].u_slice.u_harvester.u_ship.return_data[32]$_DFFE_PP_``    ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][114]$_DFFE_PP_``
19     800    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[0][2]$_DFFE_PP_``   ``g_slice[0].u_slice.u_cache.result_entry_data[2][9]$_DFFE_PP_``
20     799    clk                ``g_slice[1].u_slice.u_cache.result_entry_data[2][59]$_DFFE_PP_``      ``g_slice[1].u_slice.u_harvester.u_ship.lane_data[51]$_DFFE_PP_``
21     799    clk                ``g_slice[1].u_slice.u_queue.entry_data[10][17]$_DFFE_PP_``            ``g_slice[0].u_slice.u_log.g_log[0].u_sram.u_collar.bist_expect$_DFF_P_``
22     799    clk                ``u_mbist_ctrl.fail_in[13]$_DFF_P_``                                   ``g_slice[1].u_slice.u_queue.entry_data[6][9]$_DFFE_PP_``
23     799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[8]$_DFFE_PP_``     ``g_slice[1].u_slice.u_queue.entry_data[6][60]$_DFFE_PP_``
24     799    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].macro_wdata[111]$_DFFE_PP_``   ``g_slice[1].u_slice.u_cache.g_macro[3].entry_data[1][59]$_DFFE_PP_``
25     800    clk                ``g_slice[1].u_slice.u_harvester.u_ship.lane_data[58]$_DFFE_PP_``      ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][6]$_DFFE_PP_``
26     799    clk                ``u_egress.g_lane[1].u_lane.lane_mid_data[5]$_DFF_P_``                 ``u_egress.g_lane[1].u_lane.slot[3][14]$_DFFE_PP_``
27     800    clk                ``u_egress.g_lane[1].u_lane.lane_mid_data[3]$_DFF_P_``                 ``u_egress.g_lane[0].u_lane.slot[7][50]$_DFFE_PP_``
28     799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.return_data[4]$_DFFE_PP_``     ``g_slice[1].u_slice.u_log.g_log[1].macro_wdata[9]$_DFFE_PP_``
29     799    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[1][0]$_DFFE_PP_``   ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][3]$_DFFE_PP_``
30     800    clk                ``u_egress.g_lane[1].u_lane.slot[3][13]$_DFFE_PP_``                    ``u_egress.g_lane[1].u_lane.slot[3][7]$_DFFE_PP_``
31     799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[7]$_DFFE_PP_``       ``g_slice[1].u_slice.u_cache.g_macro[1].u_sram.u_collar.compare_expect$_DFF_P_``
=====  =====  =================  =====================================================================  ================================================================================

Lockup latches
--------------

====================  =====  =======  ====================================  ================================
Latch                 Chain  Clock    After                                 Before
====================  =====  =======  ====================================  ================================
``scan_lockup_13_0``  13     reg_clk  ``u_reg_port.reg_rdata[19]$_DFF_P_``  ``u_tap.dr_shift[24]$_DFFE_PP_``
====================  =====  =======  ====================================  ================================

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
