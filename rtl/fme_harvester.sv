module fme_harvester
  import fme_pkg::*;
#(
  parameter int SLICES = 4,
  parameter int SLICE_ID = 0,
  localparam int SLICE_W = (SLICES > 2) ? 2 : 1,
  localparam int LI_W = INDEX_W - SLICE_W,
  localparam int BANKS = 8 / SLICES
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          pass_start,
  input  logic                          replay_start,
  input  logic                          wrapped,
  input  logic                          bist_active,

  input  logic                          record_valid,
  input  logic [LI_W-1:0]               record_index,
  output logic                          record_pop,
  input  logic                          reader_busy,

  output logic [BANKS-1:0]              harvest_valid,
  output logic                          harvest_scan,
  output logic [7:0]                    harvest_word,
  output logic [6:0]                    harvest_bit,
  input  logic [BANKS-1:0]              harvest_grant,

  input  logic [BANKS-1:0]              bank_result_valid,
  input  logic [BANKS-1:0]              bank_result_any,
  input  logic [BANKS-1:0][7:0]         bank_result_word,
  input  logic [BANKS-1:0][127:0]       bank_result_bits,

  output logic                          lookup_valid,
  output logic [LI_W-1:0]               lookup_index,
  input  logic                          lookup_ready,

  input  logic                          result_valid,
  input  logic [LI_W-1:0]               result_index,
  input  logic [ENTRY_W-1:0]            result_data,
  output logic                          result_pop,
  input  logic                          cache_busy,

  output logic                          lane_valid,
  output logic [ENTRY_W-1:0]            lane_data,
  input  logic                          lane_stop,

  output logic                          miss_valid,
  output logic [3:0]                    miss_slot,
  output logic [INDEX_W-1:0]            miss_index,

  input  logic                          ret_valid,
  input  logic [3:0]                    ret_slot,
  input  logic [ENTRY_W-1:0]            ret_data,
  output logic                          ret_take,

  output logic                          busy
);

  localparam int BANK_W = (BANKS > 2) ? 2 : 1;
  localparam int WORD_ID_W = 8 + BANK_W;
  localparam int WORD_SLOTS = 2;

  // scan and replay sequencing
  logic                 scan_active;
  logic [WORD_ID_W-1:0] scan_pointer;
  logic                 log_active;
  logic [1:0]           word_credits;
  logic                 granted;

  // bank request, held in registers until granted
  logic                 request_valid;
  logic [BANK_W-1:0]    request_bank;
  logic                 request_load;
  logic                 request_from_scan;
  logic                 request_from_log;

  // A new request is loaded only into an empty register, so that the bank grant does not
  // reach the record queue in the same cycle.
  assign granted = |(harvest_grant & harvest_valid);
  assign request_load = !request_valid;
  assign request_from_scan = request_load && scan_active;
  assign request_from_log = request_load && !scan_active && log_active && record_valid;
  assign record_pop = request_from_log;

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    assign harvest_valid[b] = request_valid && !bist_active && (word_credits < 2'(WORD_SLOTS))
                           && request_bank == BANK_W'(b);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= request_from_scan || request_from_log;
    end else if (granted) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_from_scan) begin
      request_bank <= scan_pointer[BANK_W-1:0];
      harvest_word <= scan_pointer[BANK_W +: 8];
      harvest_bit <= '0;
      harvest_scan <= 1'b1;
    end else if (request_from_log) begin
      request_bank <= record_index[7 +: BANK_W];
      harvest_word <= record_index[LI_W-1 -: 8];
      harvest_bit <= record_index[6:0];
      harvest_scan <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_pointer <= '0;
      log_active <= 1'b0;
    end else begin
      if (pass_start || (replay_start && wrapped)) begin
        scan_active <= 1'b1;
        scan_pointer <= '0;
      end else if (request_from_scan) begin
        scan_pointer <= scan_pointer + WORD_ID_W'(1);
        if (&scan_pointer) begin
          scan_active <= 1'b0;
        end
      end
      if (replay_start && !wrapped) begin
        log_active <= 1'b1;
      end else if (!reader_busy) begin
        log_active <= 1'b0;
      end
    end
  end

  // harvested words, one from one bank at a time
  logic                 arrival;
  logic [127:0]         arrival_bits;
  logic [WORD_ID_W-1:0] arrival_id;
  logic                 arrival_nonzero;

  always_comb begin
    arrival = 1'b0;
    arrival_bits = '0;
    arrival_id = '0;
    for (int b = 0; b < BANKS; b++) begin
      arrival_bits = arrival_bits | bank_result_bits[b];
      if (bank_result_valid[b]) begin
        arrival = 1'b1;
        arrival_id = arrival_id | {bank_result_word[b], BANK_W'(b)};
      end
    end
  end

  assign arrival_nonzero = |bank_result_any;

  // word slots, iterated in place from the lowest set bit
  logic [127:0]          slot_bits [WORD_SLOTS];
  logic [WORD_ID_W-1:0]  slot_id [WORD_SLOTS];
  logic [WORD_SLOTS-1:0] slot_live;
  logic                  slot_write_pointer;
  logic                  slot_read_pointer;

  logic [127:0]         current;
  logic [127:0]         current_less;
  logic [127:0]         remaining;
  logic [127:0]         lowest_one;
  logic [6:0]           lowest_bit;
  logic                 more_bits;
  logic                 take;
  logic                 release_slot;
  logic                 released;
  logic                 stored;

  logic                 candidate_valid;
  logic [LI_W-1:0]      candidate_index;
  logic                 candidate_ready;

  // at least two bits set, by a tree that is shallower than the borrow chain
  function automatic logic two_or_more(input logic [127:0] bits);
    logic [127:0] any;
    logic [127:0] multi;
    any = bits;
    multi = '0;
    for (int width = 128; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        multi[i] = multi[2 * i] || multi[2 * i + 1] || (any[2 * i] && any[2 * i + 1]);
        any[i] = any[2 * i] || any[2 * i + 1];
      end
    end
    two_or_more = multi[0];
  endfunction

  assign current = slot_bits[slot_read_pointer];
  assign current_less = current - 128'd1;
  assign remaining = current & current_less;
  assign lowest_one = current & ~current_less;
  assign more_bits = two_or_more(current);

  always_comb begin
    lowest_bit = '0;
    for (int i = 0; i < 128; i++) begin
      if (lowest_one[i]) begin
        lowest_bit = lowest_bit | 7'(i);
      end
    end
  end

  assign lookup_valid = candidate_valid && !bist_active;
  assign lookup_index = candidate_index;
  assign candidate_ready = !candidate_valid || (lookup_valid && lookup_ready);
  assign take = slot_live[slot_read_pointer] && candidate_ready;
  assign release_slot = take && !more_bits;
  assign stored = arrival && arrival_nonzero;

  // The credit of a released slot returns a cycle late, which keeps the last-bit
  // decision off the counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_live <= '0;
      slot_write_pointer <= 1'b0;
      slot_read_pointer <= 1'b0;
      released <= 1'b0;
      word_credits <= '0;
    end else begin
      for (int i = 0; i < WORD_SLOTS; i++) begin
        if (stored && slot_write_pointer == 1'(i)) begin
          slot_live[i] <= 1'b1;
        end else if (release_slot && slot_read_pointer == 1'(i)) begin
          slot_live[i] <= 1'b0;
        end
      end
      slot_write_pointer <= slot_write_pointer ^ stored;
      slot_read_pointer <= slot_read_pointer ^ release_slot;
      released <= release_slot;
      word_credits <= word_credits + 2'(granted)
                    - 2'(arrival && !arrival_nonzero) - 2'(released);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORD_SLOTS; i++) begin
      if (arrival && slot_write_pointer == 1'(i)) begin
        slot_bits[i] <= arrival_bits;
        slot_id[i] <= arrival_id;
      end else if (take && slot_read_pointer == 1'(i)) begin
        slot_bits[i] <= remaining;
      end
    end
  end

  // candidate register, the cache lookup request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else if (take) begin
      candidate_valid <= 1'b1;
    end else if (candidate_ready) begin
      candidate_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      candidate_index <= {slot_id[slot_read_pointer], lowest_bit};
    end
  end

  // decision, miss slots and lane
  logic ship_busy;

  fme_harvester_ship #(
    .SLICES   (SLICES),
    .SLICE_ID (SLICE_ID)
  ) u_ship (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_index (result_index),
    .result_data  (result_data),
    .result_pop   (result_pop),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .lane_stop    (lane_stop),
    .miss_valid   (miss_valid),
    .miss_slot    (miss_slot),
    .miss_index   (miss_index),
    .ret_valid    (ret_valid),
    .ret_slot     (ret_slot),
    .ret_data     (ret_data),
    .ret_take     (ret_take),
    .busy         (ship_busy)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= pass_start || replay_start || scan_active || log_active || request_valid
           || (word_credits != 2'd0) || candidate_valid || cache_busy || ship_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(bank_result_valid));
      assert (!(stored && slot_live[slot_write_pointer]));
      assert (!(!arrival && arrival_nonzero));
      assert (arrival_nonzero == (|arrival_bits));
    end
  end

endmodule
