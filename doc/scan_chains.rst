.. This file is written by flow/stitch.tcl (make stitch) from the placed layout. Edit the script, not this file.

Scan chains
===========

32 chains hold the 25,584 scan flops of ``myeik_fme``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and is 799 to 800 flops long, 0.06% from the mean of 799.5 at most (the specification allows 2%). The chains are ordered by placement. Each takes a strip of the die, counted from the west, and runs north and south through it in 4 columns, so that both of its ends lie at the south edge, where the scan pins are. Once the clock tree stands, the inside of each chain's run of ``clk`` flops is put in order of the nets at the flops' clock pins, which keeps every chain's ends and length as listed here. A flop's scan input is fed from the output of the flop ahead of it, which is inverted (``QN``) on every scan flop of the kit.

The flops of the smaller clocks (``reg_clk``, ``tck``) lead chain 24, ahead of its ``clk`` flops, so that 1 lockup latches (``DLLx1_ASAP7_75t_L``) serve the whole design. A lockup latch is clocked by the flop ahead of it and is open while that clock is low, so the next clock's flop takes the bit half a shift period later, whatever the skew between the trees. The falling-edge flops (``u_tap.tdo$_DFF_N_``) come last among the flops of their clock. Each captures half a period after the rising-edge flop ahead of it and hands its bit to the next clock's flop half a period before that flop's rising edge, so it needs no lockup latch behind it. Each of the 7 synchronizer first stages is followed in its chain by its own second stage, so no chain ends on a first stage.

Chains
------

=====  =====  =================  =============================================================================  ================================================================================
Chain  Flops  Clocks             First flop                                                                     Last flop
=====  =====  =================  =============================================================================  ================================================================================
0      800    clk                ``g_slice[0].u_slice.u_queue.entry_data[14][103]$_DFFE_PP_``                   ``g_slice[0].u_slice.u_queue.entry_data[4][54]$_DFFE_PP_``
1      800    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[14]$_DFFE_PP_``            ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[47]$_DFFE_PP_``
2      800    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].macro_wdata[16]$_DFFE_PP_``            ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[8]$_DFFE_PP_``
3      800    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[1][12]$_DFFE_PP_``          ``g_slice[1].u_slice.u_cache.g_macro[3].u_sram.u_collar.bist_expect$_DFF_P_``
4      800    clk                ``u_egress.flush_wait[2]$_DFFE_PP_``                                           ``u_egress.idle_count[0]$_DFF_P_``
5      799    clk                ``u_egress.idle_count[2]$_DFF_P_``                                             ``u_egress.s1_data[199]$_DFFE_PP_``
6      799    clk                ``u_egress.skid_user[19]$_DFFE_PP_``                                           ``u_egress.eg_tuser[22]$_DFFE_PP_``
7      800    clk                ``u_egress.skid_user[26]$_DFFE_PP_``                                           ``u_egress.skid_user[31]$_DFFE_PP_``
8      800    clk                ``u_egress.s1_data[201]$_DFFE_PP_``                                            ``u_egress.s2_data[200]$_DFFE_PP_``
9      799    clk                ``u_egress.eg_tuser[0]$_DFFE_PP_``                                             ``u_egress.eg_tkeep[53]$_DFFE_PP_``
10     800    clk                ``u_intake.repeater_data[0]$_DFF_P_``                                          ``g_slice[0].u_slice.u_cache.g_macro[3].macro_wdata[109]$_DFFE_PP_``
11     800    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][17]$_DFFE_PP_``          ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[0][8]$_DFFE_PP_``
12     799    clk                ``g_slice[1].u_slice.u_queue.entry_data[0][3]$_DFFE_PP_``                      ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[124]$_DFFE_PP_``
13     799    clk                ``g_slice[0].u_slice.u_queue.entry_data[4][49]$_DFFE_PP_``                     ``u_intake.repeater_data[28]$_DFF_P_``
14     799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[29]$_DFFE_PP_``            ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[7]$_DFFE_PP_``
15     799    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].macro_wdata[101]$_DFFE_PP_``           ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][20]$_DFFE_PP_``
16     800    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][29]$_DFFE_PP_``          ``g_slice[0].u_slice.u_cache.g_macro[3].macro_wdata[11]$_DFFE_PP_``
17     799    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[0][12]$_DFFE_PP_``          ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][32]$_DFFE_PP_``
18     799    clk                ``u_mbist_ctrl.fail_in[8]$_DFF_P_``                                            ``g_slice[0].u_slice.u_queue.entry_data[1][24]$_DFFE_PP_``
19     800    clk                ``g_slice[0].u_slice.u_log.g_log[0].macro_addr[2]$_DFF_P_``                    ``g_slice[1].u_slice.u_queue.entry_data[15][14]$_DFFE_PP_``
20     800    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[10]$_DFFE_PP_``            ``g_slice[1].u_slice.u_queue.entry_data[8][61]$_DFFE_PP_``
21     799    clk                ``g_slice[1].u_slice.u_harvester.u_ship.return_data[21]$_DFFE_PP_``            ``g_slice[1].u_slice.u_cache.g_macro[0].u_sram.u_collar.bist_select[0]$_DFF_P_``
22     799    clk                ``g_slice[0].u_slice.u_log.wrapped$_DFFE_PP_``                                 ``g_slice[0].u_slice.u_log.g_log[0].macro_addr[7]$_DFF_P_``
23     799    clk                ``g_slice[1].u_slice.u_queue.entry_data[15][4]$_DFFE_PP_``                     ``g_slice[1].u_slice.u_queue.entry_data[1][6]$_DFFE_PP_``
24     800    reg_clk, tck, clk  ``u_reg_port.pin_addr[1]$_DFFE_PP_``                                           ``g_slice[1].u_slice.u_queue.entry_data[1][3]$_DFFE_PP_``
25     800    clk                ``g_slice[1].u_slice.u_log.g_log[1].u_sram.u_collar.bist_data$_DFF_P_``        ``g_slice[1].u_slice.u_log.g_log[1].macro_wdata[17]$_DFFE_PP_``
26     799    clk                ``g_slice[1].u_slice.u_cache.g_macro[2].entry_data[1][18]$_DFFE_PP_``          ``g_slice[1].u_slice.u_cache.g_macro[2].entry_data[1][23]$_DFFE_PP_``
27     799    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[1][9]$_DFFE_PP_``           ``g_slice[1].u_slice.u_cache.g_macro[0].macro_wdata[3]$_DFFE_PP_``
28     799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[10]$_DFFE_PP_``              ``g_slice[1].u_slice.u_cache.g_macro[1].macro_wdata[84]$_DFFE_PP_``
29     800    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].u_sram.u_collar.bist_expect$_DFF_P_``  ``g_slice[1].u_slice.u_cache.g_macro[2].entry_data[1][20]$_DFFE_PP_``
30     800    clk                ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[42]$_DFFE_PP_``              ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][9]$_DFFE_PP_``
31     799    clk                ``u_egress.g_lane[1].u_lane.lane_mid_data[4]$_DFF_P_``                         ``u_egress.g_lane[1].u_lane.lane_mid_data[20]$_DFF_P_``
=====  =====  =================  =============================================================================  ================================================================================

Lockup latches
--------------

====================  =====  =======  =====================================  =======================================
Latch                 Chain  Clock    After                                  Before
====================  =====  =======  =====================================  =======================================
``scan_lockup_24_0``  24     reg_clk  ``u_reg_port.pin_wdata[9]$_DFFE_PP_``  ``u_tap.u_status_sync.meta[1]$_DFF_P_``
====================  =====  =======  =====================================  =======================================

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
