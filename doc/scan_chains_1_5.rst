.. This file is written by flow/stitch.tcl (make stitch) from the placed layout. Edit the script, not this file.

Scan chains
===========

32 chains hold the 25,584 scan flops of ``myeik_fme``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and is 799 to 800 flops long, 0.06% from the mean of 799.5 at most (the specification allows 2%). The chains are ordered by placement. Each takes a strip of the die, counted from the west, and runs north and south through it in 4 columns, so that both of its ends lie at the south edge, where the scan pins are. Once the clock tree stands, the inside of each chain's run of ``clk`` flops is put in order of the nets at the flops' clock pins, which keeps every chain's ends and length as listed here. A flop's scan input is fed from the output of the flop ahead of it, which is inverted (``QN``) on every scan flop of the kit.

The flops of the smaller clocks (``reg_clk``, ``tck``) lead chain 19, ahead of its ``clk`` flops, so that 1 lockup latches (``DLLx1_ASAP7_75t_L``) serve the whole design. A lockup latch is clocked by the flop ahead of it and is open while that clock is low, so the next clock's flop takes the bit half a shift period later, whatever the skew between the trees. The falling-edge flops (``u_tap.tdo$_DFF_N_``) come last among the flops of their clock. Each captures half a period after the rising-edge flop ahead of it and hands its bit to the next clock's flop half a period before that flop's rising edge, so it needs no lockup latch behind it. Each of the 7 synchronizer first stages is followed in its chain by its own second stage, so no chain ends on a first stage.

Chains
------

=====  =====  =================  =============================================================================  ===================================================================================
Chain  Flops  Clocks             First flop                                                                     Last flop
=====  =====  =================  =============================================================================  ===================================================================================
0      800    clk                ``u_intake.repeater_data[8]$_DFF_P_``                                          ``u_intake.repeater_data[11]$_DFF_P_``
1      800    clk                ``g_slice[0].u_slice.u_cache.result_entry_data[3][19]$_DFFE_PP_``              ``g_slice[0].u_slice.u_cache.result_entry_data[2][16]$_DFFE_PP_``
2      800    clk                ``g_slice[1].u_slice.u_cache.result_entry_data[3][5]$_DFFE_PP_``               ``g_slice[1].u_slice.u_cache.result_entry_data[3][4]$_DFFE_PP_``
3      800    clk                ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[23]$_DFFE_PP_``              ``u_egress.g_lane[0].u_lane.slot[2][12]$_DFFE_PP_``
4      800    clk                ``u_egress.g_lane[0].u_lane.slot[3][65]$_DFFE_PP_``                            ``u_egress.g_lane[1].u_lane.slot[2][10]$_DFFE_PP_``
5      799    clk                ``u_egress.flush_wait[2]$_DFFE_PP_``                                           ``u_egress.lasts[0]$_DFF_P_``
6      799    clk                ``u_egress.skid_data[193]$_DFFE_PP_``                                          ``u_egress.u_crc32.state[8]$_DFFE_PP_``
7      800    clk                ``u_egress.u_crc32.state[26]$_DFFE_PP_``                                       ``u_egress.skid_user[26]$_DFFE_PP_``
8      800    clk                ``u_egress.ship_inc[0]$_SDFF_PP0_``                                            ``u_egress.s2_data[196]$_DFFE_PP_``
9      799    clk                ``u_egress.out_entries[0]$_DFFE_PP_``                                          ``u_egress.eg_tkeep[49]$_DFFE_PP_``
10     800    clk                ``g_slice[0].u_slice.u_cache.g_macro[0].u_sram.u_collar.bist_expect$_DFF_P_``  ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][3]$_DFFE_PP_``
11     800    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][25]$_DFFE_PP_``          ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][18]$_DFFE_PP_``
12     799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.return_data[11]$_DFFE_PP_``            ``g_slice[1].u_slice.u_log.g_log[1].u_sram.u_collar.g_shared_pins.bist_ce$_DFF_P_``
13     799    clk                ``g_slice[0].u_slice.u_queue.entry_data[1][84]$_DFFE_PP_``                     ``u_intake.repeater_data[21]$_DFF_P_``
14     799    clk                ``g_slice[0].u_slice.u_cache.result_entry_data[0][13]$_DFFE_PP_``              ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[29]$_DFFE_PP_``
15     799    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[0][12]$_DFFE_PP_``          ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][6]$_DFFE_PP_``
16     800    clk                ``g_slice[0].u_slice.u_cache.result_entry_data[0][4]$_DFFE_PP_``               ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[84]$_DFFE_PP_``
17     799    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].macro_wdata[9]$_DFFE_PP_``             ``g_slice[0].u_slice.u_cache.g_macro[3].macro_wdata[39]$_DFFE_PP_``
18     799    clk                ``g_slice[0].u_slice.u_cache.result_entry_data[1][101]$_DFFE_PP_``             ``g_slice[0].u_slice.u_cache.result_entry_data[2][24]$_DFFE_PP_``
19     800    reg_clk, tck, clk  ``u_reg_port.pin_addr[7]$_DFFE_PP_``                                           ``g_slice[1].u_slice.u_queue.entry_data[8][21]$_DFFE_PP_``
20     800    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[3]$_DFFE_PP_``             ``g_slice[1].u_slice.u_queue.entry_data[3][53]$_DFFE_PP_``
21     799    clk                ``g_slice[0].u_slice.u_harvester.u_ship.return_data[79]$_DFFE_PP_``            ``g_slice[1].u_slice.u_cache.g_macro[1].u_sram.u_collar.bist_addr[6]$_DFF_P_``
22     799    clk                ``g_slice[1].u_slice.u_queue.entry_data[8][61]$_DFFE_PP_``                     ``g_slice[0].u_slice.u_log.g_log[1].macro_wdata[19]$_DFFE_PP_``
23     799    clk                ``g_slice[1].u_slice.u_queue.entry_data[6][26]$_DFFE_PP_``                     ``g_slice[1].u_slice.u_queue.entry_data[2][0]$_DFFE_PP_``
24     800    clk                ``g_slice[1].u_slice.u_queue.entry_data[6][11]$_DFFE_PP_``                     ``g_slice[1].u_slice.u_queue.entry_data[1][2]$_DFFE_PP_``
25     800    clk                ``g_slice[0].u_slice.u_harvester.u_ship.return_data[17]$_DFFE_PP_``            ``g_slice[0].u_slice.u_harvester.u_ship.return_data[71]$_DFFE_PP_``
26     799    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].entry_data[0][26]$_DFFE_PP_``          ``g_slice[1].u_slice.u_cache.g_macro[3].macro_wdata[21]$_DFFE_PP_``
27     799    clk                ``g_slice[1].u_slice.u_cache.result_entry_data[3][17]$_DFFE_PP_``              ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[28]$_DFFE_PP_``
28     799    clk                ``g_slice[1].u_slice.u_cache.g_macro[1].u_sram.u_collar.bist_expect$_DFF_P_``  ``g_slice[1].u_slice.u_cache.result_entry_data[3][62]$_DFFE_PP_``
29     800    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].entry_data[1][10]$_DFFE_PP_``          ``g_slice[1].u_slice.u_cache.g_macro[3].macro_wdata[10]$_DFFE_PP_``
30     800    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].macro_wdata[84]$_DFFE_PP_``            ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[15]$_DFFE_PP_``
31     799    clk                ``u_egress.g_lane[1].u_lane.lane_mid_data[0]$_DFF_P_``                         ``u_egress.g_lane[1].u_lane.lane_mid_data[46]$_DFF_P_``
=====  =====  =================  =============================================================================  ===================================================================================

Lockup latches
--------------

====================  =====  =======  ====================================  ===================================
Latch                 Chain  Clock    After                                 Before
====================  =====  =======  ====================================  ===================================
``scan_lockup_19_0``  19     reg_clk  ``u_reg_port.pin_addr[5]$_DFFE_PP_``  ``u_tap.held_cycles[11]$_DFFE_PP_``
====================  =====  =======  ====================================  ===================================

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
