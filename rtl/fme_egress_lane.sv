module fme_egress_lane
  import fme_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               lane_valid,
  input  logic [ENTRY_W-1:0] lane_data,
  output logic               lane_stop,

  input  logic               pop,
  output logic               head_valid,
  output logic [ENTRY_W-1:0] head_data,
  output logic [3:0]         fill
);

  localparam int DEPTH = 8;
  localparam int STOP_LEVEL = 4;

  // mid-die stage
  logic               lane_mid_valid;
  logic [ENTRY_W-1:0] lane_mid_data;
  logic               lane_mid_stop;
  logic               stop_raise;

  always_ff @(posedge clk) begin
    lane_mid_data <= lane_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_mid_valid <= 1'b0;
      lane_mid_stop <= 1'b0;
    end else begin
      lane_mid_valid <= lane_valid;
      lane_mid_stop <= stop_raise;
    end
  end

  assign lane_stop = lane_mid_stop;

  // lane fifo
  // The read side uses a one-hot select and a registered head flag, so the packer's crossbar
  // starts from flops.
  logic [ENTRY_W-1:0] slot [DEPTH];
  logic [2:0]         write_ptr;
  logic [DEPTH-1:0]   read_sel;
  logic [3:0]         fill_next;

  always_ff @(posedge clk) begin
    if (lane_mid_valid) begin
      slot[write_ptr] <= lane_mid_data;
    end
  end

  assign fill_next = fill + {3'd0, lane_mid_valid} - {3'd0, pop};

  // The stop level is taken from the next fill, one cycle ahead of the registered count. With the
  // slice blocking its lane register on lane_stop, at most three more entries follow, so the fifo
  // never holds more than seven.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_sel <= DEPTH'(1);
      fill <= '0;
      head_valid <= 1'b0;
      stop_raise <= 1'b0;
    end else begin
      if (lane_mid_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_sel <= {read_sel[DEPTH-2:0], read_sel[DEPTH-1]};
      end
      fill <= fill_next;
      head_valid <= (fill_next != 4'd0);
      stop_raise <= (fill_next >= 4'(STOP_LEVEL));
    end
  end

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | ({ENTRY_W{read_sel[i]}} & slot[i]);
    end
  end

  // checks
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(lane_mid_valid && !pop && fill == 4'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && fill == 4'd0));

endmodule
