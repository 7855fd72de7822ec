.. This file is written by flow/stitch.tcl (make stitch) from the placed layout. Edit the script, not this file.

Scan chains
===========

32 chains hold the 29,898 scan flops of ``myeik_fme``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and is 934 to 935 flops long, 0.07% from the mean of 934.3 at most (the specification allows 2%). The chains are ordered by placement. Each takes a strip of the die, counted from the west, and runs north and south through it in 4 columns, so that both of its ends lie at the south edge, where the scan pins are. Once the clock tree stands, the inside of each chain's run of ``clk`` flops is put in order of the nets at the flops' clock pins, which keeps every chain's ends and length as listed here. A flop's scan input is fed from the output of the flop ahead of it, which is inverted (``QN``) on every scan flop of the kit.

The flops of the smaller clocks (``reg_clk``, ``tck``) lead chain 24, ahead of its ``clk`` flops, so that 1 lockup latches (``DLLx1_ASAP7_75t_L``) serve the whole design. A lockup latch is clocked by the flop ahead of it and is open while that clock is low, so the next clock's flop takes the bit half a shift period later, whatever the skew between the trees. The falling-edge flops (``u_tap.tdo$_DFF_N_``) come last among the flops of their clock. Each captures half a period after the rising-edge flop ahead of it and hands its bit to the next clock's flop half a period before that flop's rising edge, so it needs no lockup latch behind it. Each of the 7 synchronizer first stages is followed in its chain by its own second stage, so no chain ends on a first stage.

Chains
------

=====  =====  =================  ==============================================================================  =====================================================================
Chain  Flops  Clocks             First flop                                                                      Last flop
=====  =====  =================  ==============================================================================  =====================================================================
0      934    clk                ``g_slice[0].u_slice.u_harvester.wait_word[0][5]$_DFFE_PP_``                    ``u_intake.repeater_data[45]$_DFF_P_``
1      934    clk                ``g_slice[0].u_slice.u_cache.result_entry_data[1][5]$_DFFE_PP_``                ``g_slice[0].u_slice.u_cache.result_entry_data[2][41]$_DFFE_PP_``
2      935    clk                ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[18]$_DFFE_PP_``               ``u_egress.flush_done$_DFF_P_``
3      934    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][24]$_DFFE_PP_``           ``g_slice[1].u_slice.u_cache.g_macro[0].macro_wdata[28]$_DFFE_PP_``
4      934    clk                ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[23]$_DFFE_PP_``               ``u_egress.g_lane[0].u_lane.lane_mid_data[36]$_DFF_P_``
5      935    clk                ``u_egress.g_lane[0].u_lane.lane_mid_data[34]$_DFF_P_``                         ``u_egress.g_lane[0].u_lane.slot[4][34]$_DFFE_PP_``
6      934    clk                ``u_egress.s2_data[217]$_DFFE_PP_``                                             ``u_egress.u_crc32.state[22]$_DFFE_PP_``
7      935    clk                ``u_egress.ship_inc[1]$_SDFF_PP0_``                                             ``u_egress.skid_user[31]$_DFFE_PP_``
8      934    clk                ``u_egress.flush_waiting$_DFFE_PP_``                                            ``u_egress.s1_data[220]$_DFFE_PP_``
9      934    clk                ``u_egress.out_entries[1]$_DFFE_PP_``                                           ``u_egress.eg_tkeep[48]$_DFFE_PP_``
10     934    clk                ``u_intake.repeater_data[26]$_DFF_P_``                                          ``g_slice[0].u_slice.u_cache.g_macro[0].entry_data[0][23]$_DFFE_PP_``
11     935    clk                ``g_slice[0].u_slice.u_cache.g_macro[0].entry_data[0][18]$_DFFE_PP_``           ``g_slice[0].u_slice.u_cache.g_macro[0].entry_data[0][0]$_DFFE_PP_``
12     934    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[47]$_DFFE_PP_``             ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[35]$_DFFE_PP_``
13     935    clk                ``g_slice[0].u_slice.u_harvester.g_found[3].queue_bit[7][1]$_DFFE_PP_``         ``u_intake.repeater_data[22]$_DFF_P_``
14     934    clk                ``g_slice[0].u_slice.u_cache.result_entry_data[3][32]$_DFFE_PP_``               ``g_slice[0].u_slice.u_cache.result_entry_data[2][31]$_DFFE_PP_``
15     934    clk                ``g_slice[0].u_slice.u_queue.entry_data[2][69]$_DFFE_PP_``                      ``g_slice[0].u_slice.u_cache.g_macro[0].entry_data[0][25]$_DFFE_PP_``
16     934    clk                ``g_slice[0].u_slice.u_cache.result_entry_data[3][23]$_DFFE_PP_``               ``g_slice[0].u_slice.u_cache.result_entry_data[1][58]$_DFFE_PP_``
17     934    clk                ``g_slice[0].u_slice.u_cache.g_macro[0].entry_data[0][14]$_DFFE_PP_``           ``g_slice[0].u_slice.u_cache.result_entry_data[0][22]$_DFFE_PP_``
18     935    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].u_sram.u_collar.bist_addr[7]$_DFF_P_``  ``g_slice[0].u_slice.u_cache.g_macro[3].macro_wdata[83]$_DFFE_PP_``
19     934    clk                ``u_intake.event_inc$_DFF_P_``                                                  ``g_slice[0].u_slice.u_log.g_log[0].macro_wdata[18]$_DFFE_PP_``
20     934    clk                ``g_slice[0].u_slice.u_cache.result_entry_data[0][43]$_DFFE_PP_``               ``g_slice[0].u_slice.u_queue.entry_data[3][37]$_DFFE_PP_``
21     935    clk                ``g_slice[1].u_slice.append_index_q[1][0]$_DFF_P_``                             ``u_rob.return_data[43]$_DFFE_PP_``
22     935    clk                ``g_slice[0].u_slice.u_log.read_first$_DFF_P_``                                 ``g_slice[0].u_slice.u_log.access_valid$_DFF_P_``
23     934    clk                ``g_slice[1].u_slice.u_queue.entry_data[15][13]$_DFFE_PP_``                     ``g_slice[1].u_slice.u_queue.entry_data[15][1]$_DFFE_PP_``
24     935    reg_clk, tck, clk  ``u_reg_port.state[0]$_DFFE_PP_``                                               ``g_slice[1].u_slice.u_queue.entry_data[8][25]$_DFFE_PP_``
25     934    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[6]$_DFFE_PP_``              ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[15]$_DFFE_PP_``
26     934    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[38]$_DFFE_PP_``             ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][3]$_DFFE_PP_``
27     935    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].entry_data[1][43]$_DFFE_PP_``           ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][21]$_DFFE_PP_``
28     934    clk                ``g_slice[1].u_slice.u_cache.g_macro[2].macro_wdata[15]$_DFFE_PP_``             ``u_egress.g_lane[0].u_lane.lane_mid_data[8]$_DFF_P_``
29     934    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[24]$_DFFE_PP_``             ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[30]$_DFFE_PP_``
30     934    clk                ``g_slice[1].u_slice.u_harvester.u_ship.return_data[24]$_DFFE_PP_``             ``g_slice[1].u_slice.u_cache.g_macro[3].entry_data[1][40]$_DFFE_PP_``
31     934    clk                ``g_slice[1].u_slice.u_cache.g_macro[1].macro_wdata[19]$_DFFE_PP_``             ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[30]$_DFFE_PP_``
=====  =====  =================  ==============================================================================  =====================================================================

Lockup latches
--------------

====================  =====  =======  ======================================  ===================================
Latch                 Chain  Clock    After                                   Before
====================  =====  =======  ======================================  ===================================
``scan_lockup_24_0``  24     reg_clk  ``u_reg_port.pin_wdata[10]$_DFFE_PP_``  ``u_tap.held_cycles[14]$_DFFE_PP_``
====================  =====  =======  ======================================  ===================================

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
