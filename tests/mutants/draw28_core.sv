// The harvester of slice 1 (two slices) with mutant draw 28, inside the units
// that decide when bist_active can meet a candidate: the phase controller, the
// BIST controller and the slice's four bitmap banks. Every other unit is left
// out and its outputs are free inputs, as are the macros' read data and fail
// bits, so each run of the core is a run of this model (mutants.mk).
module harvest_core
  import fme_pkg::*;
#(
  localparam int SLICES = 2,
  localparam int SLICE_ID = 1,
  localparam int BANKS = 8 / SLICES,
  localparam int LI_W = INDEX_W - 1
) (
  input logic                     clk,
  input logic                     rst_n,

  input logic                     cross_req,
  input logic                     cross_write,
  input logic [7:0]               cross_addr,
  input logic [31:0]              cross_wdata,
  input logic                     other_busy,
  input logic [SLICES-1:0]        slice_held,
  input logic [SLICES-1:0]        slice_wrapped,
  input logic                     flush_done,
  input logic                     event_inc,
  input logic [2:0]               ship_inc,
  input logic                     miss_inc,
  input logic                     drop_inc,
  input logic                     start_level,
  input logic [MACROS-1:0]        bist_fail,

  input logic                     scan_en,
  input logic [BANKS-1:0]         event_valid,
  input logic [7:0]               event_word,
  input logic [6:0]               event_bit,
  input logic                     record_valid,
  input logic [LI_W-1:0]          record_index,
  input logic                     reader_busy,
  input logic                     lookup_ready,
  input logic                     result_valid,
  input logic [LI_W-1:0]          result_index,
  input logic [ENTRY_W-1:0]       result_data,
  input logic                     cache_busy,
  input logic                     lane_stop,
  input logic                     ret_valid,
  input logic [3:0]               ret_slot,
  input logic [ENTRY_W-1:0]       ret_data
);

  // harvester outputs
  logic               record_pop;
  logic [BANKS-1:0]   harvest_valid;
  logic               harvest_scan;
  logic [7:0]         harvest_word;
  logic [6:0]         harvest_bit;
  logic               lookup_valid;
  logic [LI_W-1:0]    lookup_index;
  logic               result_pop;
  logic               lane_valid;
  logic [ENTRY_W-1:0] lane_data;
  logic               miss_valid;
  logic [3:0]         miss_slot;
  logic [INDEX_W-1:0] miss_index;
  logic               ret_take;
  logic               busy;

  // phase controller
  logic               cross_ack;
  logic [31:0]        cross_rdata;
  logic               zeroing_done;
  logic               bist_active;
  logic               core_ready;
  logic               phase_idle;
  logic               track_enable;
  logic               stop_mark;
  logic               pass_start;
  logic               replay_start;
  logic               replay_end;
  logic [EPOCH_W-1:0] epoch;
  logic               flush_req;

  fme_phase_ctrl #(
    .SLICES (SLICES)
  ) u_phase_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .slice_busy    ({busy, other_busy}),
    .slice_held    (slice_held),
    .slice_wrapped (slice_wrapped),
    .flush_req     (flush_req),
    .flush_done    (flush_done),
    .event_inc     (event_inc),
    .ship_inc      (ship_inc),
    .miss_inc      (miss_inc),
    .drop_inc      (drop_inc)
  );

  // bist controller
  logic [BIST_BUS_W-1:0] bist_bus;
  logic                  bist_busy;
  logic                  bist_done;
  logic                  bist_fail_flag;
  logic                  bist_refused;
  logic [4:0]            bist_first_fail;
  logic [15:0]           bist_cycles;

  fme_mbist_ctrl u_mbist_ctrl (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_level  (start_level),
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

  // bitmap banks
  logic [BANKS-1:0]        event_grant;
  logic [BANKS-1:0]        harvest_grant;
  logic [BANKS-1:0]        bank_result_valid;
  logic [BANKS-1:0]        bank_result_any;
  logic [BANKS-1:0][7:0]   bank_result_word;
  logic [BANKS-1:0][127:0] bank_result_bits;
  logic [BANKS-1:0]        bank_fail;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fme_bitmap_bank #(
      .MACRO_ID (SLICE_ID * BANKS + b)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .event_valid   (event_valid[b]),
      .event_word    (event_word),
      .event_bit     (event_bit),
      .event_grant   (event_grant[b]),
      .harvest_valid (harvest_valid[b]),
      .harvest_scan  (harvest_scan),
      .harvest_word  (harvest_word),
      .harvest_bit   (harvest_bit),
      .harvest_grant (harvest_grant[b]),
      .result_valid  (bank_result_valid[b]),
      .result_any    (bank_result_any[b]),
      .result_word   (bank_result_word[b]),
      .result_bits   (bank_result_bits[b]),
      .bist_bus      (bist_bus),
      .bist_fail     (bank_fail[b])
    );
  end

  fme_harvester #(
    .SLICES   (SLICES),
    .SLICE_ID (SLICE_ID)
  ) u_harvester (
    .clk               (clk),
    .rst_n             (rst_n),
    .pass_start        (pass_start),
    .replay_start      (replay_start),
    .wrapped           (slice_wrapped[SLICE_ID]),
    .bist_active       (bist_active),
    .record_valid      (record_valid),
    .record_index      (record_index),
    .record_pop        (record_pop),
    .reader_busy       (reader_busy),
    .harvest_valid     (harvest_valid),
    .harvest_scan      (harvest_scan),
    .harvest_word      (harvest_word),
    .harvest_bit       (harvest_bit),
    .harvest_grant     (harvest_grant),
    .bank_result_valid (bank_result_valid),
    .bank_result_any   (bank_result_any),
    .bank_result_word  (bank_result_word),
    .bank_result_bits  (bank_result_bits),
    .lookup_valid      (lookup_valid),
    .lookup_index      (lookup_index),
    .lookup_ready      (lookup_ready),
    .result_valid      (result_valid),
    .result_index      (result_index),
    .result_data       (result_data),
    .result_pop        (result_pop),
    .cache_busy        (cache_busy),
    .lane_valid        (lane_valid),
    .lane_data         (lane_data),
    .lane_stop         (lane_stop),
    .miss_valid        (miss_valid),
    .miss_slot         (miss_slot),
    .miss_index        (miss_index),
    .ret_valid         (ret_valid),
    .ret_slot          (ret_slot),
    .ret_data          (ret_data),
    .ret_take          (ret_take),
    .busy              (busy)
  );

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // the mutant's lookup_valid is the candidate, which must never meet a bist run
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      no_lookup_in_bist : assert (!(lookup_valid && bist_active));
    end
  end

  // Lemmas that make the property inductive. They are proved with it, and
  // restrict nothing.
  localparam logic [1:0] STEP_NONE = 2'd0;
  localparam logic [1:0] STEP_WORK = 2'd1;
  localparam logic [1:0] STEP_FLUSH = 2'd2;

  logic [2:0] phase;
  logic [1:0] step;
  logic [1:0] settle;
  logic       pulse;
  logic       harvest_idle;
  int         in_banks;
  int         in_slots;
  int         stage_ops [BANKS];

  assign phase = u_phase_ctrl.phase;
  assign step = u_phase_ctrl.step;
  assign settle = u_phase_ctrl.settle;
  assign pulse = pass_start || replay_start;

  // harvest ops in the access, read and merge stages of each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_count
    assign stage_ops[b] = int'(g_bank[b].u_bank.access_valid && g_bank[b].u_bank.access_kind != 2'd0)
                        + int'(g_bank[b].u_bank.read_valid && g_bank[b].u_bank.read_kind != 2'd0)
                        + int'(g_bank[b].u_bank.merge_valid && g_bank[b].u_bank.merge_kind != 2'd0);
  end

  always_comb begin
    in_banks = 0;
    for (int b = 0; b < BANKS; b++) begin
      in_banks = in_banks + stage_ops[b];
    end
    in_slots = int'(u_harvester.slot_live[0]) + int'(u_harvester.slot_live[1]);
  end

  assign harvest_idle = !u_harvester.request_valid && !u_harvester.scan_active && !u_harvester.log_active
                     && u_harvester.word_credits == 2'd0 && !u_harvester.candidate_valid;

  always_comb begin
    if (!first) begin
      // every word granted holds a credit until it is dropped or released
      assert (int'(u_harvester.word_credits) >= in_banks + in_slots + int'(u_harvester.released));

      // a harvester that is not busy has nothing started or in flight
      assert (u_harvester.busy || harvest_idle);

      // phase and step agree
      assert ((phase inside {PHASE_IDLE, PHASE_TRACKING, PHASE_STOP_DRAIN} && step == STEP_NONE)
              || (phase inside {PHASE_PASS, PHASE_STOP_PENDING, PHASE_REPLAY}
                  && step inside {STEP_WORK, STEP_FLUSH}));

      // a start pulse comes with the settle count of 3, which busy then covers
      assert (!pulse || (step == STEP_WORK && settle == 2'd3));
      assert (settle != 2'd3 || pulse);
      assert (settle != 2'd2 || (u_harvester.busy && (u_harvester.scan_active || u_harvester.log_active)));
      assert (settle != 2'd1 || (u_harvester.busy && u_phase_ctrl.busy_q[SLICE_ID]));
      assert (!(step == STEP_WORK && settle == 2'd0 && !u_phase_ctrl.busy_q[SLICE_ID]) || (harvest_idle && !pulse));

      // after the work of a pass or replay, and in the idle and tracking phases
      assert (step != STEP_FLUSH || (harvest_idle && !pulse));
      assert (!(phase inside {PHASE_IDLE, PHASE_TRACKING}) || (harvest_idle && !pulse));
      assert (!phase_idle || phase == PHASE_IDLE);

      // a bist run or the zeroing
      assert (!bist_active || (u_harvester.word_credits == 2'd0 && !u_harvester.candidate_valid));
    end
  end

endmodule
