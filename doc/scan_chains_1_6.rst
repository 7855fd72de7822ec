.. This file is written by flow/stitch.tcl (make stitch) from the placed layout. Edit the script, not this file.

Scan chains
===========

32 chains hold the 27,674 scan flops of ``myeik_fme``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and is 864 to 865 flops long, 0.09% from the mean of 864.8 at most (the specification allows 2%). The chains are ordered by placement. Each takes a strip of the die, counted from the west, and runs north and south through it in 4 columns, so that both of its ends lie at the south edge, where the scan pins are. Once the clock tree stands, the inside of each chain's run of ``clk`` flops is put in order of the nets at the flops' clock pins, which keeps every chain's ends and length as listed here. A flop's scan input is fed from the output of the flop ahead of it, which is inverted (``QN``) on every scan flop of the kit.

The flops of the smaller clocks (``reg_clk``, ``tck``) lead chain 12, ahead of its ``clk`` flops, so that 1 lockup latches (``DLLx1_ASAP7_75t_L``) serve the whole design. A lockup latch is clocked by the flop ahead of it and is open while that clock is low, so the next clock's flop takes the bit half a shift period later, whatever the skew between the trees. The falling-edge flops (``u_tap.tdo$_DFF_N_``) come last among the flops of their clock. Each captures half a period after the rising-edge flop ahead of it and hands its bit to the next clock's flop half a period before that flop's rising edge, so it needs no lockup latch behind it. Each of the 7 synchronizer first stages is followed in its chain by its own second stage, so no chain ends on a first stage.

Chains
------

=====  =====  =================  =====================================================================  =====================================================================
Chain  Flops  Clocks             First flop                                                             Last flop
=====  =====  =================  =====================================================================  =====================================================================
0      865    clk                ``u_intake.pin_data[45]$_DFF_P_``                                      ``u_intake.repeater_data[4]$_DFF_P_``
1      864    clk                ``g_slice[0].u_slice.u_cache.g_macro[0].macro_wdata[17]$_DFFE_PP_``    ``g_slice[0].u_slice.u_cache.g_macro[0].entry_data[1][27]$_DFFE_PP_``
2      865    clk                ``g_slice[1].u_slice.u_cache.g_macro[3].entry_data[0][40]$_DFFE_PP_``  ``g_slice[1].u_slice.u_cache.g_macro[2].macro_wdata[31]$_DFFE_PP_``
3      864    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][14]$_DFFE_PP_``  ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][2]$_DFFE_PP_``
4      865    clk                ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[6]$_DFFE_PP_``       ``u_egress.flush_left[7]$_DFF_P_``
5      865    clk                ``u_egress.flush_left[3]$_DFF_P_``                                     ``u_egress.flush_waiting$_DFFE_PP_``
6      864    clk                ``u_egress.s1_data[197]$_DFFE_PP_``                                    ``u_egress.u_crc32.state[6]$_DFFE_PP_``
7      865    clk                ``u_egress.u_crc32.state[9]$_DFFE_PP_``                                ``u_egress.out_entries[1]$_DFFE_PP_``
8      865    clk                ``u_egress.lasts[1]$_DFF_P_``                                          ``u_egress.s1_data[188]$_DFFE_PP_``
9      865    clk                ``u_egress.skid_user[29]$_DFFE_PP_``                                   ``u_egress.eg_tkeep[60]$_DFFE_PP_``
10     864    clk                ``g_slice[0].u_slice.u_log.fifo_index[5][8]$_DFFE_PP_``                ``g_slice[0].u_slice.u_cache.g_macro[2].macro_addr[2]$_DFF_P_``
11     865    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][3]$_DFFE_PP_``   ``g_slice[0].u_slice.u_cache.g_macro[2].macro_wdata[30]$_DFFE_PP_``
12     865    reg_clk, tck, clk  ``u_reg_port.pin_addr[0]$_DFFE_PP_``                                   ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[10]$_DFFE_PP_``
13     865    clk                ``u_intake.repeater_data[10]$_DFF_P_``                                 ``u_intake.repeater_data[3]$_DFF_P_``
14     865    clk                ``g_slice[0].u_slice.u_cache.g_macro[2].entry_data[1][17]$_DFFE_PP_``  ``g_slice[0].u_slice.u_cache.result_entry_data[2][21]$_DFFE_PP_``
15     865    clk                ``g_slice[0].u_slice.u_log.fifo_index[2][4]$_DFFE_PP_``                ``g_slice[0].u_slice.u_cache.g_macro[0].entry_data[0][5]$_DFFE_PP_``
16     865    clk                ``g_slice[0].u_slice.u_cache.g_macro[3].macro_wdata[38]$_DFFE_PP_``    ``g_slice[0].u_slice.u_cache.g_macro[3].entry_data[1][72]$_DFFE_PP_``
17     865    clk                ``g_slice[0].u_slice.u_cache.g_macro[0].entry_data[0][30]$_DFFE_PP_``  ``g_slice[0].u_slice.u_cache.g_macro[3].macro_wdata[30]$_DFFE_PP_``
18     865    clk                ``g_slice[0].u_slice.u_cache.g_macro[0].macro_wdata[72]$_DFFE_PP_``    ``g_slice[0].u_slice.u_cache.g_macro[0].macro_wdata[20]$_DFFE_PP_``
19     865    clk                ``g_slice[1].u_slice.u_queue.entry_data[6][41]$_DFFE_PP_``             ``g_slice[0].u_slice.u_harvester.busy$_DFF_P_``
20     865    clk                ``g_slice[0].u_slice.u_cache.result_entry_data[3][29]$_DFFE_PP_``      ``g_slice[0].u_slice.u_log.g_log[0].macro_wdata[6]$_DFFE_PP_``
21     865    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[19]$_DFFE_PP_``    ``g_slice[0].u_slice.u_harvester.u_ship.return_data[0]$_DFFE_PP_``
22     865    clk                ``g_slice[0].u_slice.u_log.g_log[1].macro_wdata[6]$_DFFE_PP_``         ``g_slice[1].u_slice.u_queue.entry_data[0][42]$_DFFE_PP_``
23     864    clk                ``g_slice[1].u_slice.u_queue.entry_data[6][6]$_DFFE_PP_``              ``g_slice[1].u_slice.u_queue.entry_data[2][13]$_DFFE_PP_``
24     865    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[4]$_DFFE_PP_``     ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[0]$_DFFE_PP_``
25     865    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[26]$_DFFE_PP_``    ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[25]$_DFFE_PP_``
26     865    clk                ``u_phase_ctrl.ship_count[1]$_DFF_P_``                                 ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[29]$_DFFE_PP_``
27     865    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].entry_data[0][11]$_DFFE_PP_``  ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[7]$_DFFE_PP_``
28     865    clk                ``g_slice[1].u_slice.u_cache.g_macro[0].macro_wdata[103]$_DFFE_PP_``   ``g_slice[1].u_slice.u_cache.g_macro[0].macro_wdata[104]$_DFFE_PP_``
29     864    clk                ``g_slice[0].u_slice.u_harvester.u_ship.decide_data[27]$_DFFE_PP_``    ``g_slice[0].u_slice.u_harvester.u_ship.return_data[15]$_DFFE_PP_``
30     865    clk                ``g_slice[1].u_slice.u_cache.g_macro[2].macro_wdata[30]$_DFFE_PP_``    ``g_slice[0].u_slice.u_harvester.u_ship.lane_data[28]$_DFFE_PP_``
31     865    clk                ``u_egress.g_lane[0].u_lane.lane_mid_data[15]$_DFF_P_``                ``u_egress.g_lane[1].u_lane.write_ptr[2]$_DFFE_PP_``
=====  =====  =================  =====================================================================  =====================================================================

Lockup latches
--------------

====================  =====  =======  =====================================  ===============================
Latch                 Chain  Clock    After                                  Before
====================  =====  =======  =====================================  ===============================
``scan_lockup_12_0``  12     reg_clk  ``u_reg_port.pin_wdata[8]$_DFFE_PP_``  ``u_tap.ir_shift[3]$_DFFE_PP_``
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
