module fme_slice_queue
  import fme_pkg::*;
#(
  parameter int SLICES = 4,
  localparam int SLICE_W = (SLICES > 2) ? 2 : 1,
  localparam int LI_W = INDEX_W - SLICE_W
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_event,
  input  logic               in_stop,
  input  logic [ENTRY_W-1:0] in_data,
  output logic               afull,

  output logic               head_valid,
  output logic               head_event,
  output logic               head_stop,
  output logic [LI_W-1:0]    head_index,
  output logic [1:0]         head_op,
  output logic [ENTRY_W-1:0] head_data,
  input  logic               pop
);

  localparam int DEPTH = 16;
  // room for the 8 events allowed after afull rises, the one arriving with it and a stop marker
  localparam int AFULL_LEVEL = DEPTH - 10;

  logic [ENTRY_W-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0]   entry_event;
  logic [DEPTH-1:0]   entry_stop;
  logic [4:0]         count;
  logic [3:0]         write_pointer;
  logic [3:0]         read_pointer;
  logic [3:0]         next_pointer;
  logic               push;
  logic [4:0]         count_next;

  assign push = in_event || in_stop;
  assign count_next = count + 5'(push) - 5'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      next_pointer <= 4'd1;
      afull <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(pop);
      next_pointer <= next_pointer + 4'(pop);
      afull <= (count_next >= 5'(AFULL_LEVEL));
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_event <= '0;
      entry_stop <= '0;
    end else if (push) begin
      entry_event[write_pointer] <= in_event;
      entry_stop[write_pointer] <= in_stop;
    end
  end

  // The head fields are kept in registers so that dispatch starts from flops, not from
  // the 16-way read of the queue.
  logic            follow_valid;
  logic            follow_event;
  logic            follow_stop;
  logic [LI_W-1:0] follow_index;
  logic [1:0]      follow_op;

  always_comb begin
    if (pop || !head_valid) begin
      if (pop && count >= 5'd2) begin
        follow_valid = 1'b1;
        follow_event = entry_event[next_pointer];
        follow_stop = entry_stop[next_pointer];
        follow_index = entry_data[next_pointer][INDEX_HI:INDEX_LO + SLICE_W];
        follow_op = entry_data[next_pointer][STATE_HI:STATE_LO];
      end else begin
        follow_valid = push;
        follow_event = in_event;
        follow_stop = in_stop;
        follow_index = in_data[INDEX_HI:INDEX_LO + SLICE_W];
        follow_op = in_data[STATE_HI:STATE_LO];
      end
    end else begin
      follow_valid = head_valid;
      follow_event = head_event;
      follow_stop = head_stop;
      follow_index = head_index;
      follow_op = head_op;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_event <= 1'b0;
      head_stop <= 1'b0;
    end else begin
      head_valid <= follow_valid;
      head_event <= follow_event;
      head_stop <= follow_stop;
    end
  end

  always_ff @(posedge clk) begin
    head_index <= follow_index;
    head_op <= follow_op;
  end

  assign head_data = entry_data[read_pointer];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && count == 5'(DEPTH) && !pop));
      assert (!(pop && !head_valid));
      assert (head_valid == (count != 5'd0));
    end
  end

endmodule
