module fme_phase_ctrl
  import fme_pkg::*;
#(
  parameter int SLICES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               cross_req,
  input  logic               cross_write,
  input  logic [7:0]         cross_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        cross_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               cross_ack,
  output logic [31:0]        cross_rdata,

  input  logic               zeroing_done,
  input  logic               bist_active,
  output logic               core_ready,
  output logic               phase_idle,

  output logic               track_enable,
  output logic               stop_mark,
  output logic               pass_start,
  output logic               replay_start,
  output logic               replay_end,
  output logic [EPOCH_W-1:0] epoch,

  input  logic [SLICES-1:0]  slice_busy,
  input  logic [SLICES-1:0]  slice_held,
  input  logic [SLICES-1:0]  slice_wrapped,
  output logic               flush_req,
  input  logic               flush_done,

  input  logic               event_inc,
  input  logic [2:0]         ship_inc,
  input  logic               miss_inc,
  input  logic               drop_inc
);

  typedef enum logic [1:0] {
    STEP_NONE,
    STEP_WORK,
    STEP_FLUSH
  } step_t;

  // arrival registers for the far units
  logic [SLICES-1:0] busy_q;
  logic [SLICES-1:0] held_q;
  logic [SLICES-1:0] wrapped_q;
  logic              flush_done_q;
  logic              event_inc_q;
  logic [2:0]        ship_inc_q;
  logic              miss_inc_q;
  logic              drop_inc_q;
  logic              bist_active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
      held_q <= '0;
      wrapped_q <= '0;
      flush_done_q <= 1'b0;
      event_inc_q <= 1'b0;
      ship_inc_q <= 3'd0;
      miss_inc_q <= 1'b0;
      drop_inc_q <= 1'b0;
      bist_active_q <= 1'b0;
    end else begin
      busy_q <= slice_busy;
      held_q <= slice_held;
      wrapped_q <= slice_wrapped;
      flush_done_q <= flush_done;
      event_inc_q <= event_inc;
      ship_inc_q <= ship_inc;
      miss_inc_q <= miss_inc;
      drop_inc_q <= drop_inc;
      bist_active_q <= bist_active;
    end
  end

  // register crossing, core side
  logic req_sync;
  logic req_seen;
  logic access;
  logic write_access;

  fme_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= zeroing_done;
    end
  end

  // req_seen follows the request even while the core is not ready, so that no stale edge fires later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign access = core_ready & req_sync & ~req_seen;
  assign write_access = access & cross_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_ack <= 1'b0;
    end else if (access) begin
      cross_ack <= 1'b1;
    end else if (!req_sync) begin
      cross_ack <= 1'b0;
    end
  end

  // register writes
  logic write_control;
  logic write_epoch;
  logic command_start;
  logic command_stop;

  assign write_control = write_access & (cross_addr == REG_CONTROL);
  assign write_epoch = write_access & (cross_addr == REG_EPOCH);
  assign command_stop = write_access & (cross_addr == REG_COMMAND) & cross_wdata[1];
  assign command_start = write_access & (cross_addr == REG_COMMAND) & cross_wdata[0] & ~cross_wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_enable <= 1'b0;
    end else if (write_control) begin
      track_enable <= cross_wdata[0];
    end
  end

  // phase state
  logic [2:0]        phase;
  step_t             step;
  logic [1:0]        settle;
  logic              held_armed;
  logic [SLICES-1:0] wrapped_last;
  logic              work_done;
  logic              all_held;
  logic              pass_over;
  logic              replay_over;
  logic              take_start;
  logic              take_stop;

  // busy is ignored for four cycles after a start pulse, to cover the slice's first cycle and the
  // arrival register
  assign work_done = (step == STEP_WORK) & (settle == 2'd0) & ~|busy_q;
  assign all_held = held_armed & &held_q;
  assign pass_over = (step == STEP_FLUSH) & flush_done_q
                   & ((phase == PHASE_PASS) | (phase == PHASE_STOP_PENDING));
  assign replay_over = (step == STEP_FLUSH) & flush_done_q & (phase == PHASE_REPLAY);
  assign take_start = command_start & (phase == PHASE_TRACKING) & track_enable;
  assign take_stop = command_stop & (phase == PHASE_TRACKING) & track_enable
                   | pass_over & (phase == PHASE_STOP_PENDING) & track_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= STEP_NONE;
      settle <= 2'd0;
    end else begin
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      unique case (phase)
        PHASE_IDLE: begin
          if (write_control && cross_wdata[0]) begin
            phase <= PHASE_TRACKING;
          end
        end

        PHASE_TRACKING: begin
          if (write_control && !cross_wdata[0]) begin
            phase <= PHASE_IDLE;
          end else if (take_stop) begin
            phase <= PHASE_STOP_DRAIN;
          end else if (take_start) begin
            phase <= PHASE_PASS;
            step <= STEP_WORK;
            settle <= 2'd3;
          end
        end

        PHASE_PASS, PHASE_STOP_PENDING: begin
          if (command_stop && phase == PHASE_PASS) begin
            phase <= PHASE_STOP_PENDING;
          end
          if (work_done) begin
            step <= STEP_FLUSH;
          end
          if (pass_over) begin
            step <= STEP_NONE;
            if (take_stop) begin
              phase <= PHASE_STOP_DRAIN;
            end else if (track_enable) begin
              phase <= PHASE_TRACKING;
            end else begin
              phase <= PHASE_IDLE;
            end
          end
        end

        PHASE_STOP_DRAIN: begin
          if (all_held) begin
            phase <= PHASE_REPLAY;
            step <= STEP_WORK;
            settle <= 2'd3;
          end
        end

        PHASE_REPLAY: begin
          if (work_done) begin
            step <= STEP_FLUSH;
          end
          if (replay_over) begin
            step <= STEP_NONE;
            phase <= track_enable ? PHASE_TRACKING : PHASE_IDLE;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
          step <= STEP_NONE;
        end
      endcase
    end
  end

  // slices drop held a few cycles after replay_end. the next replay waits until every held level has been
  // seen low, so a stop right after a replay does not meet the old levels.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_armed <= 1'b1;
    end else if (replay_end) begin
      held_armed <= 1'b0;
    end else if (~|held_q) begin
      held_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrapped_last <= '0;
    end else if (phase == PHASE_STOP_DRAIN && all_held) begin
      wrapped_last <= wrapped_q;
    end
  end

  // pulses to the slices and the egress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_mark <= 1'b0;
      pass_start <= 1'b0;
      replay_start <= 1'b0;
      replay_end <= 1'b0;
      flush_req <= 1'b0;
    end else begin
      stop_mark <= take_stop;
      pass_start <= take_start;
      replay_start <= (phase == PHASE_STOP_DRAIN) & all_held;
      replay_end <= replay_over;
      flush_req <= work_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_idle <= 1'b0;
    end else begin
      phase_idle <= (phase == PHASE_IDLE) & ~(write_control & cross_wdata[0]);
    end
  end

  // epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (write_epoch) begin
      epoch <= cross_wdata[EPOCH_W-1:0];
    end else if (take_start) begin
      epoch <= epoch + 1'b1;
    end
  end

  // counters
  logic [31:0] event_count;
  logic [31:0] ship_count;
  logic [31:0] miss_count;
  logic [31:0] drop_count;
  logic [31:0] pass_count;
  logic [31:0] replay_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count <= 32'd0;
      ship_count <= 32'd0;
      miss_count <= 32'd0;
      drop_count <= 32'd0;
      pass_count <= 32'd0;
      replay_count <= 32'd0;
    end else begin
      event_count <= event_count + {31'd0, event_inc_q};
      ship_count <= ship_count + {29'd0, ship_inc_q};
      miss_count <= miss_count + {31'd0, miss_inc_q};
      drop_count <= drop_count + {31'd0, drop_inc_q};
      pass_count <= pass_count + {31'd0, pass_over};
      replay_count <= replay_count + {31'd0, replay_over};
    end
  end

  // read data, held while cross_ack is high
  logic [31:0] phase_value;
  logic [31:0] read_value;

  always_comb begin
    phase_value = 32'd0;
    phase_value[2:0] = phase;
    phase_value[4] = bist_active_q;
    phase_value[8 +: SLICES] = wrapped_last;
  end

  always_comb begin
    unique case (cross_addr)
      REG_CONTROL:      read_value = {31'd0, track_enable};
      REG_PHASE:        read_value = phase_value;
      REG_EPOCH:        read_value = {{(32 - EPOCH_W){1'b0}}, epoch};
      REG_EVENT_COUNT:  read_value = event_count;
      REG_SHIP_COUNT:   read_value = ship_count;
      REG_MISS_COUNT:   read_value = miss_count;
      REG_DROP_COUNT:   read_value = drop_count;
      REG_PASS_COUNT:   read_value = pass_count;
      REG_REPLAY_COUNT: read_value = replay_count;
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_rdata <= 32'd0;
    end else if (access) begin
      cross_rdata <= cross_write ? 32'd0 : read_value;
    end
  end

  // handshake order
  a_ack_after_req : assert property (@(posedge clk) disable iff (!rst_n)
    $rose(cross_ack) |-> $past(req_sync));
  a_ack_until_release : assert property (@(posedge clk) disable iff (!rst_n)
    $fell(cross_ack) |-> !$past(req_sync));
  a_rdata_held : assert property (@(posedge clk) disable iff (!rst_n)
    cross_ack && $past(cross_ack) |-> $stable(cross_rdata));

endmodule
