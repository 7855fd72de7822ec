# design
set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set netlist $::env(SYNTH_NETLIST)
set sdc_file constraints/func.sdc

# libraries at the slow corner
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(SC_LEFS)
set macro_lefs $::env(MACRO_LEFS)
set liberty_files [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)]
set rc_file $::env(RC_FILE)

# Layout may resize scan flops, but only within the flops' own threshold
# voltage, as synthesis does.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
foreach vt {R SL} {
    lappend dont_use DFF*_ASAP7_75t_$vt SDF*_ASAP7_75t_$vt DHL*_ASAP7_75t_$vt DLL*_ASAP7_75t_$vt
}

# The kit's delay cells fall under the xp pattern above. Freed for hold
# repair, an HB4xp67 gives about two and a half times the delay of a BUFx2
# for 1.4 times its area. They serve hold repair alone, and stay out of SLVT.
set delay_cells {}
foreach vt {L R} {
    lappend delay_cells HB1xp67_ASAP7_75t_$vt HB2xp67_ASAP7_75t_$vt HB3xp67_ASAP7_75t_$vt HB4xp67_ASAP7_75t_$vt
}

# floorplan: outline
set site asap7sc7p5t
set core_utilization 0.63
set core_aspect 1.6
set core_margin 2.16

# The outline was fixed at RTL freeze from the netlist of that day: 63% of
# its cell area with scan flops plus the macros, at 1.6:1.
set frozen_core {324.864 203.040}

# The core height is a multiple of 2.16 um, the least common multiple of the
# 0.27 um rows and the 0.048 um M4 tracks, so that macros flush with the
# north edge keep their M4 pins on track.
set row_step 2.16
set track_step 0.048

# floorplan: columns and macros
set west_band 25.0
set east_band 40.0
set pin_channel 15.0
set macro_halo_x 0.4
set macro_halo_y 1.0
set channel_mouth 3.0
set hold_buffer_cell HB1xp67_ASAP7_75t_R
set hold_buffers_per_pin 1
set macro_roles {
    bitmap fakeram_256x128   {^g_slice\[(\d+)\]\.u_slice\.g_bank\[(\d+)\]\.}
    cache  fakeram_256x128   {^g_slice\[(\d+)\]\.u_slice\.u_cache\.g_macro\[(\d+)\]\.}
    log    fakeram_256x64    {^g_slice\[(\d+)\]\.u_slice\.u_log\.g_log\[(\d+)\]\.}
    rob    fakeregfile_64x64 {^u_rob\.u_ram_(low|high)\.}
}

# floorplan: pins
set pin_sides {
    left   {evt_valid evt_ready evt_data[*]}
    right  {eg_tvalid eg_tready eg_tdata[*] eg_tkeep[*] eg_tlast eg_tuser[*]}
    top    {ftm_req_valid ftm_req_index[*] ftm_req_tag[*] ftm_req_credit ftm_rsp_valid ftm_rsp_tag[*] ftm_rsp_data[*]}
    bottom {clk rst_n reg_clk reg_rst_n tck trst_n tms tdi tdo reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] scan_in[*] scan_out[*] scan_en test_mode}
}
set pin_layers_horizontal M4
set pin_layers_vertical M5
set pin_corner_keepout 3.0

# A later layout of the same block keeps the pins of an earlier one: a table
# of them, which replaces the pins that the floorplan places ("" for none).
set pin_table ""
set port_register_depth 6.0

# floorplan: taps and routing layers
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# power grid: layer, width, spacing, pitch, and "bump" for straps centred on
# the bumps or "core" for straps centred on the core
set rail_width 0.018
set grid_straps {
    M5 0.12  0.072 5.4  core
    M6 0.288 0.096 5.4  core
    M7 0.544 4.856 10.8 core
    M8 1.2   1.3   5.0  bump
    M9 1.2   1.3   5.0  bump
}
set macro_straps {M5 0.12 0.072 2.7}
set cut_pitch {
    {M6 M7} 0.078
    {M8 M9} 0.114
}
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# power grid: bumps, each net on its own pitch and VSS offset in x and y
set bump_pitch 50.0
set bump_offset 25.0
set bump_footprint 16.0

# early ir analysis
set ir_limit_pct 2.4
set ir_corners {tt 0.70 ss 0.63}
set macro_power_mw {fakeram_256x128 6.0 fakeram_256x64 4.0 fakeregfile_64x64 2.0}

# Access rates are the highest of each role in the bench's power window at
# two slices, and the cells' power is the sign-off figure of that window less
# its macros (94.0 - 48.8 mW). Sign-off charges each 256x128 a fixed 1.8 mW
# on top of its view, which is added here at every rate.
set macro_activity {bitmap 0.24 cache 0.19 log 0.19 rob 0.0}
set macro_fixed_mw {fakeram_256x128 1.8}
set cell_power_mw 45.2

# scan
set scan_flop_pattern {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$}
set scan_twin_name {SDF\1\2}
set scan_enable_port scan_en
set clock_gate_pattern {^ICG}

# placement
set place_density 0.62
set utilization_ceiling 0.70

# scan stitching
set scan_chain_count 32
set scan_in_port {scan_in[%d]}
set scan_out_port {scan_out[%d]}
set scan_columns 4
set main_clock clk
set scan_clock_order {reg_clk tck clk}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_clock_pin CLK
set sync_first_stage {^(.*\.u_[a-z_]+_sync\.)meta(.*)$}
set sync_second_stage {\1q\2}
set scan_exclusions {
    {_reset_sync\.} {reset synchronizer, cleared asynchronously by its reset pin}
    {^u_tap\.(state|instruction)} {TAP state or instruction register, reset asynchronously by trst_n}
}
set port_buffer_cell BUFx4_ASAP7_75t_R

# the listing of the chains that the stitching stage writes
set scan_listing doc/scan_chains.rst

# timing scenes from the clock tree on
set fast_liberty_files [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES)]
set typical_liberty_files [string map {_SS_ _TT_} $liberty_files]
set timing_modes {func shift}
set check_modes {capture mbist}

# clock tree
set clock_root_cell BUFx12f_ASAP7_75t_L
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_options {}
set balanced_clocks {reg_clk tck}
set tree_delay_cell BUFx4_ASAP7_75t_L
set clock_gate_clock_pin CLK
set macro_clock_levels 1
set tree_balance_tolerance 8

# timing repair
set setup_margin 10
set hold_margin 2

# routing
set routing_adjustment 0.25
set congestion_iterations 100
set route_entry_miss 20
set extraction_rules $platform/rcx_patterns.rules

# The technology LEF gives the cut layers no resistance, so extraction
# would take every via as ideal. These are the platform's RC settings in
# ohms, which the estimates use already. It gives none for V9, which takes
# the value of V8.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# engineering change
set eco_setup_margin 10
set eco_hold_margin 0

# finishing
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells [concat $tap_cell $fill_cells]
set port_registers_of {
    clk {evt_valid evt_ready evt_data[*] eg_* ftm_*}
    reg_clk {reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
    tck {tms tdi tdo}
}
set clock_slew_limit 60
set port_skew_share 0.05
set port_skew_least 30
