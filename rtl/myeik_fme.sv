module myeik_fme
  import fme_pkg::*;
#(
  parameter int SLICES = BUILD_SLICES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                reg_clk,
  input  logic                reg_rst_n,
  input  logic                tck,
  input  logic                trst_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,

  input  logic                evt_valid,
  output logic                evt_ready,
  input  logic [ENTRY_W-1:0]  evt_data,

  output logic                eg_tvalid,
  input  logic                eg_tready,
  output logic [BEAT_W-1:0]   eg_tdata,
  output logic [KEEP_W-1:0]   eg_tkeep,
  output logic                eg_tlast,
  output logic [31:0]         eg_tuser,

  output logic                ftm_req_valid,
  output logic [INDEX_W-1:0]  ftm_req_index,
  output logic [TAG_W-1:0]    ftm_req_tag,
  input  logic                ftm_req_credit,
  input  logic                ftm_rsp_valid,
  input  logic [TAG_W-1:0]    ftm_rsp_tag,
  input  logic [ENTRY_W-1:0]  ftm_rsp_data,

  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  input  logic [31:0]         scan_in,
  output logic [31:0]         scan_out,
  input  logic                scan_en,
  input  logic                test_mode
);

  // resets
  logic core_rst_n;
  logic port_rst_n;
  logic tap_rst_n;

  fme_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  fme_reset_sync u_port_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  fme_reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (tap_rst_n)
  );

  // phase control and register crossing
  logic               cross_req;
  logic               cross_write;
  logic [7:0]         cross_addr;
  logic [31:0]        cross_wdata;
  logic               cross_ack;
  logic [31:0]        cross_rdata;
  logic               core_ready;
  logic               track_enable;
  logic               stop_mark;
  logic               pass_start;
  logic               replay_start;
  logic               replay_end;
  logic [EPOCH_W-1:0] epoch;
  logic               phase_idle;
  logic               flush_req;
  logic               flush_done;
  logic               event_inc;
  logic [2:0]         ship_inc;
  logic               miss_inc;
  logic               drop_inc;
  logic [SLICES-1:0]  slice_busy;
  logic [SLICES-1:0]  slice_held;
  logic [SLICES-1:0]  slice_wrapped;

  // bist
  logic                  bist_start_level;
  logic                  bist_busy;
  logic                  bist_done;
  logic                  bist_fail_flag;
  logic                  bist_refused;
  logic [4:0]            bist_first_fail;
  logic [15:0]           bist_cycles;
  logic                  bist_active;
  logic                  zeroing_done;
  logic [BIST_BUS_W-1:0] bist_bus;
  logic [MACROS-1:0]     bist_fail;

  // event broadcast
  logic               accept_en;
  logic [SLICES-1:0]  bcast_valid;
  logic [ENTRY_W-1:0] bcast_data;
  logic               bcast_stop;
  logic [SLICES-1:0]  slice_afull;

  // egress lanes
  logic [SLICES-1:0]         lane_valid;
  logic [SLICES*ENTRY_W-1:0] lane_data;
  logic [SLICES-1:0]         lane_stop;

  // misses and returns
  logic [SLICES-1:0]         miss_valid;
  logic [SLICES*4-1:0]       miss_slot;
  logic [SLICES*INDEX_W-1:0] miss_index;
  logic [SLICES-1:0]         ret_valid;
  logic [SLICES*4-1:0]       ret_slot;
  logic [SLICES*ENTRY_W-1:0] ret_data;
  logic [SLICES-1:0]         ret_take;

  fme_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .port_rst_n  (port_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .core_ready  (core_ready)
  );

  fme_phase_ctrl #(
    .SLICES (SLICES)
  ) u_phase_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cross_req     (cross_req),
    .cross_write   (cross_write),
    .cross_addr    (cross_addr),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .zeroing_done  (zeroing_done),
    .bist_active   (bist_active),
    .core_ready    (core_ready),
    .phase_idle    (phase_idle),
    .track_enable  (track_enable),
    .stop_mark     (stop_mark),
    .pass_start    (pass_start),
    .replay_start  (replay_start),
    .replay_end    (replay_end),
    .epoch         (epoch),
    .slice_busy    (slice_busy),
    .slice_held    (slice_held),
    .slice_wrapped (slice_wrapped),
    .flush_req     (flush_req),
    .flush_done    (flush_done),
    .event_inc     (event_inc),
    .ship_inc      (ship_inc),
    .miss_inc      (miss_inc),
    .drop_inc      (drop_inc)
  );

  assign accept_en = core_ready & ~bist_active;

  fme_intake #(
    .SLICES (SLICES)
  ) u_intake (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .accept_en    (accept_en),
    .track_enable (track_enable),
    .stop_mark    (stop_mark),
    .slice_afull  (slice_afull),
    .bcast_valid  (bcast_valid),
    .bcast_data   (bcast_data),
    .bcast_stop   (bcast_stop),
    .event_inc    (event_inc)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    fme_slice #(
      .SLICES   (SLICES),
      .SLICE_ID (s)
    ) u_slice (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .bcast_valid  (bcast_valid[s]),
      .bcast_data   (bcast_data),
      .bcast_stop   (bcast_stop),
      .afull        (slice_afull[s]),
      .epoch        (epoch),
      .pass_start   (pass_start),
      .replay_start (replay_start),
      .replay_end   (replay_end),
      .bist_active  (bist_active),
      .busy         (slice_busy[s]),
      .held         (slice_held[s]),
      .wrapped      (slice_wrapped[s]),
      .lane_valid   (lane_valid[s]),
      .lane_data    (lane_data[s*ENTRY_W +: ENTRY_W]),
      .lane_stop    (lane_stop[s]),
      .miss_valid   (miss_valid[s]),
      .miss_slot    (miss_slot[s*4 +: 4]),
      .miss_index   (miss_index[s*INDEX_W +: INDEX_W]),
      .ret_valid    (ret_valid[s]),
      .ret_slot     (ret_slot[s*4 +: 4]),
      .ret_data     (ret_data[s*ENTRY_W +: ENTRY_W]),
      .ret_take     (ret_take[s]),
      .bist_bus     (bist_bus),
      .bist_fail    ({bist_fail[16 + s*(4/SLICES) +: 4/SLICES],
                      bist_fail[8 + s*(8/SLICES) +: 8/SLICES],
                      bist_fail[s*(8/SLICES) +: 8/SLICES]})
    );
  end

  fme_rob #(
    .SLICES (SLICES)
  ) u_rob (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .miss_valid     (miss_valid),
    .miss_slot      (miss_slot),
    .miss_index     (miss_index),
    .ret_valid      (ret_valid),
    .ret_slot       (ret_slot),
    .ret_data       (ret_data),
    .ret_take       (ret_take),
    .ftm_req_valid  (ftm_req_valid),
    .ftm_req_index  (ftm_req_index),
    .ftm_req_tag    (ftm_req_tag),
    .ftm_req_credit (ftm_req_credit),
    .ftm_rsp_valid  (ftm_rsp_valid),
    .ftm_rsp_tag    (ftm_rsp_tag),
    .ftm_rsp_data   (ftm_rsp_data),
    .miss_inc       (miss_inc),
    .drop_inc       (drop_inc),
    .bist_bus       (bist_bus),
    .bist_fail      (bist_fail[21:20])
  );

  fme_egress #(
    .SLICES (SLICES)
  ) u_egress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_stop  (lane_stop),
    .eg_tvalid  (eg_tvalid),
    .eg_tready  (eg_tready),
    .eg_tdata   (eg_tdata),
    .eg_tkeep   (eg_tkeep),
    .eg_tlast   (eg_tlast),
    .eg_tuser   (eg_tuser),
    .flush_req  (flush_req),
    .flush_done (flush_done),
    .ship_inc   (ship_inc)
  );

  fme_mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start_level  (bist_start_level),
    .phase_idle   (phase_idle),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail),
    .active       (bist_active),
    .zeroing_done (zeroing_done),
    .busy         (bist_busy),
    .done         (bist_done),
    .fail         (bist_fail_flag),
    .refused      (bist_refused),
    .first_fail   (bist_first_fail),
    .cycles       (bist_cycles)
  );

  fme_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tap_rst_n   (tap_rst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .start_level (bist_start_level),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail_flag),
    .refused     (bist_refused),
    .first_fail  (bist_first_fail),
    .cycles      (bist_cycles)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
