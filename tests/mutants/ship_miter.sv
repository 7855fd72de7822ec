// Miter of the harvester's ship stage (two slices, slice 0) with and without
// mutant draw 97 of the sign-off's mutant check, on shared inputs, from a
// start of zeros with rst_n low in the first cycle. Every output must agree
// in every cycle, and miss_index in every cycle with miss_valid, since the
// reorder buffer, its only reader, writes it only then (mutants.mk).
module ship_miter
  import fme_pkg::*;
(
  input logic               clk,
  input logic               rst_n,
  input logic               result_valid,
  input logic [16:0]        result_index,
  input logic [ENTRY_W-1:0] result_data,
  input logic               lane_stop,
  input logic               ret_valid,
  input logic [3:0]         ret_slot,
  input logic [ENTRY_W-1:0] ret_data
);

  localparam int OUT_W = 1 + 1 + ENTRY_W + 1 + 4 + 1 + 1;

  logic [OUT_W-1:0]   out_good;
  logic [OUT_W-1:0]   out_mutant;
  logic               miss_valid;
  logic [INDEX_W-1:0] index_good;
  logic [INDEX_W-1:0] index_mutant;

  fme_harvester_ship #(.SLICES(2), .SLICE_ID(0)) u_good (
    .clk, .rst_n, .result_valid, .result_index, .result_data,
    .result_pop (out_good[0]),
    .lane_valid (out_good[1]),
    .lane_data  (out_good[2 +: ENTRY_W]),
    .lane_stop,
    .miss_valid (out_good[ENTRY_W + 2]),
    .miss_slot  (out_good[ENTRY_W + 3 +: 4]),
    .miss_index (index_good),
    .ret_valid, .ret_slot, .ret_data,
    .ret_take   (out_good[ENTRY_W + 7]),
    .busy       (out_good[ENTRY_W + 8])
  );

  fme_harvester_ship_mutant #(.SLICES(2), .SLICE_ID(0)) u_mutant (
    .clk, .rst_n, .result_valid, .result_index, .result_data,
    .result_pop (out_mutant[0]),
    .lane_valid (out_mutant[1]),
    .lane_data  (out_mutant[2 +: ENTRY_W]),
    .lane_stop,
    .miss_valid (out_mutant[ENTRY_W + 2]),
    .miss_slot  (out_mutant[ENTRY_W + 3 +: 4]),
    .miss_index (index_mutant),
    .ret_valid, .ret_slot, .ret_data,
    .ret_take   (out_mutant[ENTRY_W + 7]),
    .busy       (out_mutant[ENTRY_W + 8])
  );

  assign miss_valid = out_good[ENTRY_W + 2];

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // the reorder buffer takes miss_index only with miss_valid
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      assert (out_good == out_mutant);
      assert (!miss_valid || index_good == index_mutant);
    end
  end

endmodule
