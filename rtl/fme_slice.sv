module fme_slice
  import fme_pkg::*;
#(
  parameter int SLICES = 4,
  parameter int SLICE_ID = 0,
  localparam int BANKS = 8 / SLICES,
  localparam int CMACROS = 8 / SLICES,
  localparam int LOGS = 4 / SLICES
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             bcast_valid,
  input  logic [ENTRY_W-1:0]               bcast_data,
  input  logic                             bcast_stop,
  output logic                             afull,

  input  logic [EPOCH_W-1:0]               epoch,
  input  logic                             pass_start,
  input  logic                             replay_start,
  input  logic                             replay_end,
  input  logic                             bist_active,
  output logic                             busy,
  output logic                             held,
  output logic                             wrapped,

  output logic                             lane_valid,
  output logic [ENTRY_W-1:0]               lane_data,
  input  logic                             lane_stop,

  output logic                             miss_valid,
  output logic [3:0]                       miss_slot,
  output logic [INDEX_W-1:0]               miss_index,
  input  logic                             ret_valid,
  input  logic [3:0]                       ret_slot,
  input  logic [ENTRY_W-1:0]               ret_data,
  output logic                             ret_take,

  input  logic [BIST_BUS_W-1:0]            bist_bus,
  output logic [LOGS+CMACROS+BANKS-1:0]    bist_fail
);

  localparam int SLICE_W = (SLICES > 2) ? 2 : 1;
  localparam int LI_W = INDEX_W - SLICE_W;
  localparam int BANK_W = (BANKS > 2) ? 2 : 1;
  localparam int CMACRO_W = (CMACROS > 2) ? 2 : 1;
  localparam logic [SLICE_W-1:0] SLICE_BITS = SLICE_W'(SLICE_ID);

  // input queue
  logic               head_valid;
  logic               head_event;
  logic               head_stop;
  logic [LI_W-1:0]    head_index;
  logic [1:0]         head_op;
  logic [ENTRY_W-1:0] head_data;
  logic               head_pop;

  fme_slice_queue #(
    .SLICES (SLICES)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_event   (bcast_valid),
    .in_stop    (bcast_stop),
    .in_data    (bcast_data),
    .afull      (afull),
    .head_valid (head_valid),
    .head_event (head_event),
    .head_stop  (head_stop),
    .head_index (head_index),
    .head_op    (head_op),
    .head_data  (head_data),
    .pop        (head_pop)
  );

  // bitmap set, cache write and log record leave the head together
  logic [BANK_W-1:0]   head_bank;
  logic [CMACRO_W-1:0] head_macro;
  logic [CMACROS-1:0]  write_room;
  logic [BANKS-1:0]    event_valid;
  logic [BANKS-1:0]    event_grant;
  logic                dispatched;
  logic                marker;

  assign head_bank = head_index[7 +: BANK_W];
  assign head_macro = head_index[CMACRO_W-1:0];

  for (genvar b = 0; b < BANKS; b++) begin : g_event
    assign event_valid[b] = head_valid && head_event && write_room[head_macro]
                         && head_bank == BANK_W'(b);
  end

  assign dispatched = |(event_grant & event_valid);
  assign head_pop = head_valid && (!head_event || dispatched);
  assign marker = head_pop && head_stop;

  // bitmap banks
  logic [BANKS-1:0]         harvest_valid;
  logic                     harvest_scan;
  logic [7:0]               harvest_word;
  logic [6:0]               harvest_bit;
  logic [BANKS-1:0]         harvest_grant;
  logic [BANKS-1:0]         bank_result_valid;
  logic [BANKS-1:0]         bank_result_any;
  logic [BANKS-1:0][7:0]    bank_result_word;
  logic [BANKS-1:0][127:0]  bank_result_bits;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fme_bitmap_bank #(
      .MACRO_ID (SLICE_ID * BANKS + b)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .event_valid   (event_valid[b]),
      .event_word    (head_index[LI_W-1 -: 8]),
      .event_bit     (head_index[6:0]),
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
      .bist_fail     (bist_fail[b])
    );
  end

  // entry cache
  logic               lookup_valid;
  logic [LI_W-1:0]    lookup_index;
  logic               lookup_ready;
  logic               result_valid;
  logic [LI_W-1:0]    result_index;
  logic [ENTRY_W-1:0] result_data;
  logic               result_pop;
  logic               cache_busy;

  fme_entry_cache #(
    .SLICES   (SLICES),
    .SLICE_ID (SLICE_ID)
  ) u_cache (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_prepare (head_valid && head_event),
    .write_slot    (head_index[CMACRO_W + 7:0]),
    .write_data    (head_data),
    .write_commit  (dispatched),
    .write_room    (write_room),
    .lookup_valid  (lookup_valid),
    .lookup_index  (lookup_index),
    .lookup_ready  (lookup_ready),
    .result_valid  (result_valid),
    .result_index  (result_index),
    .result_data   (result_data),
    .result_pop    (result_pop),
    .busy          (cache_busy),
    .bist_bus      (bist_bus),
    .bist_fail     (bist_fail[BANKS +: CMACROS])
  );

  // change log
  logic            record_valid;
  logic [LI_W-1:0] record_index;
  logic            record_pop;
  logic            reader_busy;

  fme_change_log #(
    .SLICES   (SLICES),
    .SLICE_ID (SLICE_ID)
  ) u_log (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .append_valid (dispatched),
    .append_index ({head_index, SLICE_BITS}),
    .append_op    (head_op),
    .epoch        (epoch),
    .marker       (marker),
    .pass_start   (pass_start),
    .replay_start (replay_start),
    .replay_end   (replay_end),
    .held         (held),
    .wrapped      (wrapped),
    .record_valid (record_valid),
    .record_index (record_index),
    .record_pop   (record_pop),
    .reader_busy  (reader_busy),
    .bist_bus     (bist_bus),
    .bist_fail    (bist_fail[BANKS + CMACROS +: LOGS])
  );

  // harvester
  fme_harvester #(
    .SLICES   (SLICES),
    .SLICE_ID (SLICE_ID)
  ) u_harvester (
    .clk               (clk),
    .rst_n             (rst_n),
    .pass_start        (pass_start),
    .replay_start      (replay_start),
    .wrapped           (wrapped),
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

endmodule
