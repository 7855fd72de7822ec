module fme_mbist_ctrl
  import fme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start_level,
  input  logic                  phase_idle,
  output logic [BIST_BUS_W-1:0] bist_bus,
  input  logic [MACROS-1:0]     bist_fail,
  output logic                  active,
  output logic                  zeroing_done,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic                  refused,
  output logic [4:0]            first_fail,
  output logic [15:0]           cycles
);

  // the last fail bit of a run arrives this many cycles after its read leaves on the bus:
  // collar register, macro read, collar compare, input register here, fold into the result
  localparam int DRAIN_CYCLES = 6;

  // one bit a session; a run takes them in index order, the zeroing after a
  // core reset takes the bitmap halves, then the cache halves
  localparam logic [BIST_SESSIONS-1:0] SELECT_FIRST = BIST_SESSIONS'(1) << BIST_SESSION_CACHE_LOW;
  localparam logic [BIST_SESSIONS-1:0] SELECT_ZERO_FIRST = BIST_SESSIONS'(1) << BIST_SESSION_BITMAP_LOW;
  localparam logic [BIST_SESSIONS-1:0] SELECT_ZERO_SWITCH = BIST_SESSIONS'(1) << BIST_SESSION_BITMAP_HIGH;

  typedef enum logic [1:0] {
    S_ZERO,
    S_IDLE,
    S_MARCH,
    S_DRAIN
  } state_t;

  state_t     state;
  logic [BIST_SESSIONS-1:0] group_select;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic [2:0] drain;
  logic       zeroing;

  // start request from the tap
  // the synchronizer is never reset, so that a start level held across a core reset is not taken as a new request
  logic start_sync;
  logic start_seen;
  logic request;
  logic accept;

  fme_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_level),
    .q     (start_sync)
  );

  always_ff @(posedge clk) begin
    start_seen <= start_sync;
  end

  assign request = start_sync & ~start_seen;
  assign accept = request & phase_idle & (state == S_IDLE);

  // march c- element decode
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic two_ops;
  logic down;
  logic op_read;
  logic op_data;
  logic op_expect;
  logic last_address;
  logic last_op;
  logic last_element;
  logic last_group;

  assign two_ops = (element >= 3'd1) & (element <= 3'd4);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign op_read = (element != 3'd0) & ~second;
  assign op_data = (element == 3'd1) | (element == 3'd3);
  assign op_expect = (element == 3'd2) | (element == 3'd4);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign last_op = ~two_ops | second;
  assign last_element = zeroing | (element == 3'd5);
  assign last_group = zeroing ? group_select[BIST_SESSION_CACHE_HIGH] : group_select[BIST_SESSION_LOG];

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_ZERO;
      zeroing <= 1'b1;
      group_select <= SELECT_ZERO_FIRST;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      drain <= 3'd0;
    end else begin
      case (state)
        S_IDLE: begin
          if (accept) begin
            state <= S_MARCH;
            zeroing <= 1'b0;
            group_select <= SELECT_FIRST;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
          end
        end

        S_ZERO, S_MARCH: begin
          if (!last_op) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 8'd1 : address + 8'd1;
            end else if (!last_element) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else if (!last_group) begin
              group_select <= (zeroing && group_select == SELECT_ZERO_SWITCH) ? SELECT_FIRST : group_select << 1;
              element <= 3'd0;
              address <= 8'd0;
            end else begin
              state <= S_DRAIN;
              drain <= 3'(DRAIN_CYCLES - 1);
            end
          end
        end

        S_DRAIN: begin
          drain <= drain - 3'd1;
          if (drain == 3'd0) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // bus to the collars
  logic issuing;

  assign issuing = (state == S_ZERO) | (state == S_MARCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_bus <= '0;
    end else if (issuing) begin
      bist_bus <= {group_select, 1'b1, ~op_read, address, op_data & ~op_read, op_read, op_expect & op_read};
    end else begin
      bist_bus <= '0;
    end
  end

  // fail bits from the collars
  logic [MACROS-1:0] fail_in;
  logic [4:0]        lowest_fail;
  logic              run_fail;
  logic [4:0]        run_first_fail;
  logic [15:0]       run_cycles;
  logic              finish;

  always_ff @(posedge clk) begin
    fail_in <= bist_fail;
  end

  always_comb begin
    lowest_fail = 5'd0;
    for (int i = MACROS - 1; i >= 0; i--) begin
      if (fail_in[i]) begin
        lowest_fail = 5'(i);
      end
    end
  end

  assign finish = (state == S_DRAIN) & (drain == 3'd0) & ~zeroing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_fail <= 1'b0;
      run_first_fail <= 5'd0;
      run_cycles <= 16'd0;
    end else if (accept) begin
      run_fail <= 1'b0;
      run_first_fail <= 5'd0;
      run_cycles <= 16'd1;
    end else if (busy) begin
      run_cycles <= run_cycles + 16'd1;
      if (|fail_in && !run_fail) begin
        run_fail <= 1'b1;
        run_first_fail <= lowest_fail;
      end
    end
  end

  // status, held from the end of one run to the end of the next for the tap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      zeroing_done <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      fail <= 1'b0;
      first_fail <= 5'd0;
      cycles <= 16'd0;
    end else begin
      if (accept) begin
        active <= 1'b1;
        busy <= 1'b1;
        done <= 1'b0;
        refused <= 1'b0;
      end else if (request) begin
        refused <= 1'b1;
      end

      if (state == S_DRAIN && drain == 3'd0) begin
        active <= 1'b0;
        zeroing_done <= 1'b1;
      end

      if (finish) begin
        busy <= 1'b0;
        done <= 1'b1;
        fail <= run_fail;
        first_fail <= run_first_fail;
        cycles <= run_cycles;
      end
    end
  end

  // checks
  a_one_group: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(bist_bus[BIST_BUS_W-1 -: BIST_SESSIONS]));
  a_busy_not_done: assert property (@(posedge clk) disable iff (!rst_n) !(busy && done));
  a_quiet_when_idle: assert property (@(posedge clk) disable iff (!rst_n) !active |-> !issuing);

endmodule
