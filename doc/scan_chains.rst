.. This file is written by flow/stitch.tcl (make stitch) from the placed layout. Edit the script, not this file.

Scan chains
===========

32 chains hold the 25,577 scan flops of ``myeik_fme``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and is 799 to 800 flops long, 0.09% from the mean of 799.3 at most (the specification allows 2%). The chains are ordered by placement. Each takes a strip of the die, counted from the west, and runs north and south through it in 4 columns, so that both of its ends lie at the south edge, where the scan pins are. A flop's scan input is fed from the output of the flop ahead of it, which is inverted (``QN``) on every scan flop of the kit.

The flops of the smaller clocks (``reg_clk``, ``tck``) lead chain 25, ahead of its ``clk`` flops, so that 2 lockup latches (``DLLx1_ASAP7_75t_L``) serve the whole design. A lockup latch is clocked by the flop ahead of it and is open while that clock is low, so the next clock's flop takes the bit half a shift period later, whatever the skew between the trees. The falling-edge flops (``u_tap.tdo$_DFF_N_``) come last among the flops of their clock. Each captures half a period after the rising-edge flop ahead of it, and the lockup latch behind it holds its bit over the next rising edge. Each of the 7 synchronizer first stages is followed in its chain by its own second stage, so no chain ends on a first stage.

Chains
------

=====  =====  =================  ==============================================================================  ==============================================================================
Chain  Flops  Clocks             First flop                                                                      Last flop
=====  =====  =================  ==============================================================================  ==============================================================================
0      799    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].entry_data[1][15]$_DFFE_PP_``           ``g_slice[1].u_slice.u_cache.g_macro[3].entry_data[0][12]$_DFFE_PP_``
1      799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[25]$_DFFE_PP_``             ``g_slice[0].u_slice.u_queue.entry_data[5][21]$_DFFE_PP_``
2      799    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].u_sram.u_collar.bist_expect$_DFF_P_``   ``g_slice[1].u_slice.u_queue.entry_data[11][16]$_DFFE_PP_``
3      800    clk                ``g_slice[1].u_slice.u_cache.g_macro[2].u_sram.u_collar.bist_check$_DFF_P_``    ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[6]$_DFFE_PP_``
4      799    clk                ``u_egress.g_lane[0].u_lane.slot[1][10]$_DFFE_PP_``                             ``u_egress.g_lane[0].u_lane.slot[5][10]$_DFFE_PP_``
5      799    clk                ``g_slice[0].u_slice.u_queue.entry_data[0][13]$_DFFE_PP_``                      ``g_slice[0].u_slice.u_queue.entry_data[15][12]$_DFFE_PP_``
6      799    clk                ``u_egress.u_crc32.lane_terms[125]$_DFFE_PP_``                                  ``u_egress.ship_inc[1]$_SDFF_PP0_``
7      799    clk                ``u_egress.skid_user[27]$_DFFE_PP_``                                            ``u_egress.eg_tkeep[28]$_DFFE_PP_``
8      799    clk                ``u_egress.eg_tuser[25]$_DFFE_PP_``                                             ``u_egress.eg_tuser[29]$_DFFE_PP_``
9      800    clk                ``u_egress.skid_user[21]$_DFFE_PP_``                                            ``u_egress.eg_tuser[30]$_DFFE_PP_``
10     799    clk                ``g_slice[1].u_slice.u_harvester.u_ship.return_data[24]$_DFFE_PP_``             ``g_slice[1].u_slice.u_cache.g_macro[1].u_sram.u_collar.bist_addr[5]$_DFF_P_``
11     799    clk                ``g_slice[0].u_slice.u_queue.entry_data[3][94]$_DFFE_PP_``                      ``g_slice[0].u_slice.u_queue.entry_data[13][80]$_DFFE_PP_``
12     800    clk                ``g_slice[0].u_slice.u_queue.entry_data[13][89]$_DFFE_PP_``                     ``u_intake.repeater_data[11]$_DFF_P_``
13     800    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].entry_data[1][8]$_DFFE_PP_``            ``g_slice[1].u_slice.u_cache.g_macro[3].macro_wdata[2]$_DFFE_PP_``
14     799    clk                ``u_intake.repeater_data[14]$_DFF_P_``                                          ``g_slice[0].u_slice.u_cache.g_macro[0].macro_wdata[97]$_DFFE_PP_``
15     799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.return_data[12]$_DFFE_PP_``             ``g_slice[1].u_slice.u_queue.entry_data[6][6]$_DFFE_PP_``
16     799    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][93]$_DFFE_PP_``           ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[0][5]$_DFFE_PP_``
17     799    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][10]$_DFFE_PP_``           ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][5]$_DFFE_PP_``
18     800    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][6]$_DFFE_PP_``            ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][12]$_DFFE_PP_``
19     799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[71]$_DFFE_PP_``             ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[69]$_DFFE_PP_``
20     799    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].macro_wdata[0]$_DFFE_PP_``              ``g_slice[1].u_slice.u_cache.g_macro[3].macro_wdata[1]$_DFFE_PP_``
21     800    clk                ``g_slice[0].u_slice.u_queue.entry_data[15][13]$_DFFE_PP_``                     ``g_slice[0].u_slice.u_cache.g_macro[2].u_sram.u_collar.bist_check$_DFF_P_``
22     799    clk                ``g_slice[1].u_slice.u_cache.g_macro[1].u_sram.u_collar.bist_addr[0]$_DFF_P_``  ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[54]$_DFFE_PP_``
23     799    clk                ``g_slice[1].u_slice.u_queue.entry_data[13][22]$_DFFE_PP_``                     ``g_slice[1].u_slice.u_queue.entry_data[6][57]$_DFFE_PP_``
24     800    clk                ``u_phase_ctrl.ship_inc_q[2]$_DFF_P_``                                          ``g_slice[1].u_slice.u_harvester.u_ship.return_data[5]$_DFFE_PP_``
25     800    reg_clk, tck, clk  ``u_reg_port.pin_wdata[12]$_DFFE_PP_``                                          ``g_slice[1].u_slice.u_queue.entry_data[7][14]$_DFFE_PP_``
26     799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[17]$_DFFE_PP_``               ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[31]$_DFFE_PP_``
27     799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[48]$_DFFE_PP_``               ``u_egress.g_lane[1].u_lane.lane_mid_data[13]$_DFF_P_``
28     799    clk                ``u_egress.g_lane[1].u_lane.slot[5][6]$_DFFE_PP_``                              ``u_egress.g_lane[1].u_lane.slot[2][1]$_DFFE_PP_``
29     800    clk                ``u_egress.g_lane[0].u_lane.slot[7][29]$_DFFE_PP_``                             ``u_egress.g_lane[1].u_lane.slot[5][8]$_DFFE_PP_``
30     799    clk                ``g_slice[1].u_slice.u_queue.entry_data[7][5]$_DFFE_PP_``                       ``g_slice[0].u_slice.u_harvester.u_ship.return_data[6]$_DFFE_PP_``
31     799    clk                ``u_mbist_ctrl.fail_in[15]$_DFF_P_``                                            ``g_slice[1].u_slice.u_cache.g_macro[0].macro_wdata[95]$_DFFE_PP_``
=====  =====  =================  ==============================================================================  ==============================================================================

Lockup latches
--------------

====================  =====  =======  ====================================  ===========================================================
Latch                 Chain  Clock    After                                 Before
====================  =====  =======  ====================================  ===========================================================
``scan_lockup_25_0``  25     reg_clk  ``u_reg_port.pin_addr[6]$_DFFE_PP_``  ``u_tap.dr_shift[29]$_DFFE_PP_``
``scan_lockup_25_1``  25     tck      ``u_tap.tdo$_DFF_N_``                 ``g_slice[1].u_slice.u_queue.entry_data[15][59]$_DFFE_PP_``
====================  =====  =======  ====================================  ===========================================================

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
