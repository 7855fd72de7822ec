module fme_harvester_ship
  import fme_pkg::*;
#(
  parameter int SLICES = 4,
  parameter int SLICE_ID = 0,
  localparam int SLICE_W = (SLICES > 2) ? 2 : 1,
  localparam int LI_W = INDEX_W - SLICE_W
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               result_valid,
  input  logic [LI_W-1:0]    result_index,
  input  logic [ENTRY_W-1:0] result_data,
  output logic               result_pop,

  output logic               lane_valid,
  output logic [ENTRY_W-1:0] lane_data,
  input  logic               lane_stop,

  output logic               miss_valid,
  output logic [3:0]         miss_slot,
  output logic [INDEX_W-1:0] miss_index,

  input  logic               ret_valid,
  input  logic [3:0]         ret_slot,
  input  logic [ENTRY_W-1:0] ret_data,
  output logic               ret_take,

  output logic               busy
);

  localparam int SLOTS = SLOTS_PER_SLICE;
  localparam logic [SLICE_W-1:0] SLICE_BITS = SLICE_W'(SLICE_ID);

  // miss slots
  logic [SLOTS-1:0] slot_valid;
  logic [LI_W-1:0]  slot_index [SLOTS];
  logic [3:0]       free_slot;
  logic             slot_free_any;

  always_comb begin
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  assign slot_free_any = !(&slot_valid);

  // decision stage
  logic               decide_valid;
  logic               decide_hit;
  logic [ENTRY_W-1:0] decide_data;
  logic [SLOTS-1:0]   decide_mask;
  logic [LI_W-1:0]    decide_index;
  logic               decide_blocked;
  logic               decide_ship;
  logic               decide_allocate;
  logic               decide_load;

  logic               return_held;
  logic [3:0]         return_slot;
  logic [ENTRY_W-1:0] return_data;
  logic               return_push;

  assign decide_index = decide_data[INDEX_HI:INDEX_LO + SLICE_W];
  assign decide_blocked = |(decide_mask & slot_valid);
  assign decide_ship = decide_valid && decide_hit && !decide_blocked && !lane_stop;
  assign decide_allocate = decide_valid && !decide_hit && !decide_blocked && slot_free_any;
  assign decide_load = result_valid && (!decide_valid || decide_ship || decide_allocate);
  assign result_pop = decide_load;

  // A later entry of an index waits for every earlier slot of that index, including the
  // one that the decision stage allocates in this cycle.
  logic [SLOTS-1:0]   result_mask;
  logic [INDEX_W-1:0] result_full_index;
  logic               result_hit;

  assign result_full_index = {result_index, SLICE_BITS};
  assign result_hit = (result_data[STATE_HI:STATE_LO] != OP_EMPTY)
                   && (result_data[INDEX_HI:INDEX_LO] == result_full_index);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      result_mask[s] = (slot_valid[s] && slot_index[s] == result_index)
                    || (decide_allocate && free_slot == 4'(s) && decide_index == result_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else if (decide_load) begin
      decide_valid <= 1'b1;
    end else if (decide_ship || decide_allocate) begin
      decide_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_load) begin
      decide_hit <= result_hit;
      decide_data <= {result_data[STATE_HI:STATE_LO], result_full_index,
                      result_data[PAYLOAD_W-1:0]};
      decide_mask <= result_mask;
    end
  end

  // slot table and miss requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      miss_valid <= 1'b0;
      miss_slot <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (decide_allocate && free_slot == 4'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (return_push && return_slot == 4'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
      miss_valid <= decide_allocate;
      miss_slot <= free_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_allocate) begin
      slot_index[free_slot] <= decide_index;
      miss_index <= decide_data[INDEX_HI:INDEX_LO];
    end
  end

  // returned entries leave in cycles without a hit
  assign return_push = return_held && !decide_ship && !lane_stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_held <= 1'b0;
      ret_take <= 1'b0;
    end else begin
      if (ret_valid) begin
        return_held <= 1'b1;
      end else if (return_push) begin
        return_held <= 1'b0;
      end
      ret_take <= return_push;
    end
  end

  always_ff @(posedge clk) begin
    if (ret_valid) begin
      return_slot <= ret_slot;
      return_data <= ret_data;
    end
  end

  // lane register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= decide_ship || return_push;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_ship) begin
      lane_data <= decide_data;
    end else if (return_push) begin
      lane_data <= return_data;
    end
  end

  assign busy = decide_valid || (|slot_valid) || return_held || lane_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ret_valid && return_held));
      assert (!(return_push && !slot_valid[return_slot]));
      assert (!(result_pop && !result_valid));
    end
  end

endmodule
