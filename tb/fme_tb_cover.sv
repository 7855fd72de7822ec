package fme_tb_cover_pkg;
  longint word = 0;
  longint consecutive = 0;
  longint slot = 0;
  longint entry = 0;
  longint open_miss = 0;
  longint stop_queued = 0;
  longint start_met[8] = '{default: 0};
  longint stop_met[8] = '{default: 0};
endpackage

// an event and a harvest on one word, and events granted on one word in consecutive cycles
module fme_tb_cover_bank (
  input logic       clk,
  input logic       event_valid,
  input logic       event_grant,
  input logic [7:0] event_word,
  input logic       harvest_valid,
  input logic [7:0] harvest_word
);
  bit         granted_last = 1'b0;
  logic [7:0] word_last = '0;

  always @(negedge clk) begin
    if (event_valid === 1'b1 && harvest_valid === 1'b1 && event_word === harvest_word) begin
      fme_tb_cover_pkg::word++;
    end
    if (event_valid === 1'b1 && event_grant === 1'b1) begin
      if (granted_last && event_word === word_last) begin
        fme_tb_cover_pkg::consecutive++;
      end
      granted_last = 1'b1;
      word_last = event_word;
    end else begin
      granted_last = 1'b0;
    end
  end
endmodule

// The open-miss count reads the bench's flow-table memory, which stands in for the core's outstanding requests.
module fme_tb_cover_slice #(
  parameter int SLICES = 4,
  parameter int SLICE_ID = 0,
  parameter int SLOT_W = 9,
  parameter int INDEX_W = 11
) (
  input logic               clk,
  input logic               write_commit,
  input logic [SLOT_W-1:0]  write_slot,
  input logic               lookup_valid,
  input logic [INDEX_W-1:0] lookup_index,
  input logic [INDEX_W-1:0] head_index,
  input logic               in_stop,
  input logic [4:0]         count
);
  always @(negedge clk) begin
    int index;
    if (write_commit === 1'b1 && lookup_valid === 1'b1 && write_slot === lookup_index[SLOT_W-1:0]) begin
      fme_tb_cover_pkg::slot++;
      if (head_index === lookup_index) begin
        fme_tb_cover_pkg::entry++;
      end
    end
    if (lookup_valid === 1'b1) begin
      index = int'(lookup_index) * SLICES + SLICE_ID;
      foreach (fme_tb.memory.open_tag[t]) begin
        if (fme_tb.memory.open_tag[t] && fme_tb.memory.open_index[t] == index) begin
          fme_tb_cover_pkg::open_miss++;
        end
      end
    end
    if (in_stop === 1'b1 && count != 0) begin
      fme_tb_cover_pkg::stop_queued++;
    end
  end
endmodule

// commands counted under the phase of the cycle in which they reached the core, and the totals at the end
module fme_tb_cover_core (
  input logic        clk,
  input logic        ack,
  input logic        write,
  input logic [7:0]  addr,
  input logic [31:0] wdata,
  input logic [2:0]  phase
);
  import fme_ref_pkg::*;

  logic       ack_last = 1'b0;
  logic [2:0] phase_last = '0;

  always @(negedge clk) begin
    if (ack === 1'b1 && ack_last !== 1'b1 && write === 1'b1 && addr === REG_COMMAND) begin
      if (wdata[1] === 1'b1) begin
        fme_tb_cover_pkg::stop_met[phase_last]++;
      end else if (wdata[0] === 1'b1) begin
        fme_tb_cover_pkg::start_met[phase_last]++;
      end
    end
    ack_last = ack;
    phase_last = phase;
  end

  final begin
    $display("cover: %0d cycles of an event and a harvest on one bitmap word", fme_tb_cover_pkg::word);
    $display("cover: %0d events granted on the word of the event granted in the cycle before",
             fme_tb_cover_pkg::consecutive);
    $display("cover: %0d cycles of an event write and a harvest read on one cache slot, %0d of them on one entry",
             fme_tb_cover_pkg::slot, fme_tb_cover_pkg::entry);
    $display("cover: %0d cycles of a harvest read of an index with a flow-table request open",
             fme_tb_cover_pkg::open_miss);
    $display("cover: %0d stop markers queued behind events", fme_tb_cover_pkg::stop_queued);
    for (int phase = 0; phase <= PHASE_REPLAY; phase++) begin
      $display("cover: %0d start_pass and %0d stop commands met phase %s", fme_tb_cover_pkg::start_met[phase],
               fme_tb_cover_pkg::stop_met[phase], phase_name(3'(phase)));
    end
  end
endmodule

bind fme_bitmap_bank fme_tb_cover_bank counts (
  .clk           (clk),
  .event_valid   (event_valid),
  .event_grant   (event_grant),
  .event_word    (event_word),
  .harvest_valid (harvest_valid),
  .harvest_word  (harvest_word)
);

bind fme_slice fme_tb_cover_slice #(
  .SLICES   (SLICES),
  .SLICE_ID (SLICE_ID),
  .SLOT_W   (CMACRO_W + 8),
  .INDEX_W  (LI_W)
) counts (
  .clk          (clk),
  .write_commit (u_cache.write_commit),
  .write_slot   (u_cache.write_slot),
  .lookup_valid (u_cache.lookup_valid),
  .lookup_index (u_cache.lookup_index),
  .head_index   (head_index),
  .in_stop      (u_queue.in_stop),
  .count        (u_queue.count)
);

bind myeik_fme fme_tb_cover_core counts (
  .clk   (clk),
  .ack   (cross_ack),
  .write (cross_write),
  .addr  (cross_addr),
  .wdata (cross_wdata),
  .phase (u_phase_ctrl.phase)
);
