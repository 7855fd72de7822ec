module fme_reg_port
  import fme_pkg::*;
(
  input  logic        reg_clk,
  input  logic        port_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cross_req,
  output logic        cross_write,
  output logic [7:0]  cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        core_ready
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CROSS,
    PORT_RELEASE
  } port_state_t;

  // pin registers
  // the two stages have no reset. the synchronized port reset is released two edges after reg_rst_n, and a
  // request in the first cycle after release must still reach the state machine.
  logic        pin_req;
  logic        pin_write;
  logic [7:0]  pin_addr;
  logic [31:0] pin_wdata;
  logic        held_req;

  always_ff @(posedge reg_clk) begin
    pin_req <= reg_req;
    held_req <= pin_req;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_req) begin
      pin_write <= reg_write;
      pin_addr <= reg_addr;
      pin_wdata <= reg_wdata;
    end
  end

  // held request, also the crossing data
  always_ff @(posedge reg_clk) begin
    if (pin_req) begin
      cross_write <= pin_write;
      cross_addr <= pin_addr;
      cross_wdata <= pin_wdata;
    end
  end

  // synchronizers
  // both run through a port reset, so core_ready is valid at once after release and a handshake cut short
  // by the reset is seen to settle before the next one starts.
  logic ready_sync;
  logic ack_sync;

  fme_sync u_ready_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  fme_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (1'b1),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  // address decode
  logic core_register;
  logic status_access;
  logic [31:0] status_value;
  logic [31:0] local_value;

  always_comb begin
    unique case (cross_addr)
      REG_CONTROL, REG_COMMAND, REG_PHASE, REG_EPOCH, REG_EVENT_COUNT, REG_SHIP_COUNT,
      REG_MISS_COUNT, REG_DROP_COUNT, REG_PASS_COUNT, REG_REPLAY_COUNT: core_register = 1'b1;
      default: core_register = 1'b0;
    endcase
  end

  assign status_access = (cross_addr == REG_STATUS);

  logic core_reset_seen;
  logic refused;

  assign status_value = {29'd0, refused, core_reset_seen, ready_sync};

  always_comb begin
    local_value = 32'd0;
    if (!cross_write) begin
      if (cross_addr == REG_ID) begin
        local_value = ID_VALUE;
      end
      if (status_access) begin
        local_value = status_value;
      end
    end
  end

  // request state
  port_state_t state;
  logic        pending;
  logic        request;
  logic        serve_local;
  logic        refuse_now;
  logic        start_cross;
  logic        cross_done;
  logic        cross_refused;

  assign request = pending | held_req;
  assign serve_local = request & ~core_register & (state != PORT_CROSS);
  assign refuse_now = request & core_register & (state == PORT_IDLE) & ~ready_sync;
  assign start_cross = request & core_register & (state == PORT_IDLE) & ready_sync & ~ack_sync;
  assign cross_refused = (state == PORT_CROSS) & ~ready_sync;
  assign cross_done = (state == PORT_CROSS) & ready_sync & ack_sync;

  always_ff @(posedge reg_clk) begin
    pending <= request & ~serve_local & ~refuse_now & ~start_cross;
  end

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      state <= PORT_IDLE;
      cross_req <= 1'b0;
    end else begin
      unique case (state)
        PORT_IDLE: begin
          if (start_cross) begin
            state <= PORT_CROSS;
            cross_req <= 1'b1;
          end
        end
        PORT_CROSS: begin
          if (cross_refused || cross_done) begin
            state <= PORT_RELEASE;
            cross_req <= 1'b0;
          end
        end
        PORT_RELEASE: begin
          if (!ack_sync) begin
            state <= PORT_IDLE;
          end
        end
        default: begin
          state <= PORT_IDLE;
          cross_req <= 1'b0;
        end
      endcase
    end
  end

  // answer
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= serve_local | refuse_now | cross_refused | cross_done;
      if (serve_local) begin
        reg_rdata <= local_value;
      end else if (cross_done && !cross_write) begin
        reg_rdata <= cross_rdata;
      end else begin
        reg_rdata <= 32'd0;
      end
    end
  end

  // status sticky bits
  logic clear_reset_seen;
  logic clear_refused;

  assign clear_reset_seen = serve_local & status_access & cross_write & cross_wdata[1];
  assign clear_refused = serve_local & status_access & cross_write & cross_wdata[2];

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      core_reset_seen <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (!ready_sync) begin
        core_reset_seen <= 1'b1;
      end else if (clear_reset_seen) begin
        core_reset_seen <= 1'b0;
      end

      if (refuse_now || cross_refused) begin
        refused <= 1'b1;
      end else if (clear_refused) begin
        refused <= 1'b0;
      end
    end
  end

  // handshake order
  a_req_waits_for_release : assert property (@(posedge reg_clk) disable iff (!port_rst_n)
    $rose(cross_req) |-> !ack_sync);
  a_req_held_until_answer : assert property (@(posedge reg_clk) disable iff (!port_rst_n)
    $fell(cross_req) |-> $past(ack_sync) || $past(!ready_sync));
  a_data_held : assert property (@(posedge reg_clk) disable iff (!port_rst_n)
    cross_req && $past(cross_req) |-> $stable({cross_write, cross_addr, cross_wdata}));

endmodule
