module fme_egress
  import fme_pkg::*;
#(
  parameter int SLICES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [SLICES-1:0]         lane_valid,
  input  logic [SLICES*ENTRY_W-1:0] lane_data,
  output logic [SLICES-1:0]         lane_stop,

  output logic                      eg_tvalid,
  input  logic                      eg_tready,
  output logic [BEAT_W-1:0]         eg_tdata,
  output logic [KEEP_W-1:0]         eg_tkeep,
  output logic                      eg_tlast,
  output logic [31:0]               eg_tuser,

  input  logic                      flush_req,
  output logic                      flush_done,
  output logic [2:0]                ship_inc
);

  localparam int LANES = BEAT_W / ENTRY_W;
  localparam int CARRY = LANES - 1;
  localparam int KEEP_GROUP = KEEP_W / LANES;

  // lanes
  logic [SLICES-1:0]         pop;
  logic [SLICES-1:0]         head_valid;
  logic [SLICES*ENTRY_W-1:0] head_data;
  logic [SLICES*4-1:0]       fill;

  for (genvar l = 0; l < SLICES; l++) begin : g_lane
    fme_egress_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .lane_valid (lane_valid[l]),
      .lane_data  (lane_data[l*ENTRY_W +: ENTRY_W]),
      .lane_stop  (lane_stop[l]),
      .pop        (pop[l]),
      .head_valid (head_valid[l]),
      .head_data  (head_data[l*ENTRY_W +: ENTRY_W]),
      .fill       (fill[l*4 +: 4])
    );
  end

  // pipeline occupancy
  logic       s0_valid;
  logic       s0_last;
  logic [2:0] s0_entries;
  logic       s1_valid;
  logic       s1_last;
  logic [2:0] s1_entries;
  logic       s2_valid;
  logic       s2_last;
  logic [2:0] s2_entries;
  logic       skid_valid;
  logic       s0_advance;
  logic       s1_advance;
  logic       s2_advance;
  logic       s1_free;
  logic       s2_free;

  assign s2_advance = s2_valid & ~skid_valid;
  assign s2_free = ~s2_valid | s2_advance;
  assign s1_advance = s1_valid & s2_free;
  assign s1_free = ~s1_valid | s1_advance;

  // lane selection
  logic [1:0]        carry_count;
  logic              close_pending;
  logic [SLICES-1:0] lane_open;
  logic [SLICES-1:0] available;
  logic [2:0]        position [SLICES];
  logic [2:0]        new_count;
  logic [3:0]        total;
  logic              form_full;
  logic              can_form;
  logic              take_ok;

  assign available = head_valid & lane_open;

  always_comb begin
    new_count = 3'd0;
    for (int l = 0; l < SLICES; l++) begin
      position[l] = {1'b0, carry_count} + new_count;
      new_count = new_count + {2'd0, available[l]};
    end
  end

  assign total = {2'd0, carry_count} + {1'b0, new_count};
  assign form_full = (total >= 4'(LANES));
  assign can_form = ~s0_valid | s1_free;
  assign take_ok = ~close_pending & (~form_full | can_form);
  assign pop = available & {SLICES{take_ok}};

  // packet close
  logic       close_form;
  logic       close_mark;
  logic       close_done;
  logic       forming;
  logic [3:0] beat_count;
  logic       beat_last;
  logic [2:0] beat_entries;

  assign close_form = close_pending & (carry_count != 2'd0) & can_form;
  assign close_mark = close_pending & (carry_count == 2'd0) & s0_valid & ~s0_last;
  assign close_done = close_pending & ((carry_count == 2'd0) | can_form);
  assign forming = (form_full & take_ok) | close_form;
  assign beat_last = close_form | (beat_count == 4'(PACKET_BEATS - 1));
  assign beat_entries = close_form ? {1'b0, carry_count} : 3'(LANES);

  assign s0_advance = s0_valid & s1_free & (s0_last | forming);

  // crossbar
  // Every slot is an and-or of its one-hot sources, so a slot that nothing selects reads zero.
  logic [ENTRY_W-1:0] carry_data [CARRY];
  logic [ENTRY_W-1:0] beat_slot [LANES];
  logic [ENTRY_W-1:0] carry_slot [CARRY];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      beat_slot[k] = '0;
      if (k < CARRY) begin
        if (2'(k) < carry_count) begin
          beat_slot[k] = carry_data[k];
        end
      end
      for (int l = 0; l < SLICES; l++) begin
        if (available[l] && position[l] == 3'(k)) begin
          beat_slot[k] = beat_slot[k] | head_data[l*ENTRY_W +: ENTRY_W];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < CARRY; j++) begin
      carry_slot[j] = '0;
      for (int l = 0; l < SLICES; l++) begin
        if (available[l] && position[l] == (form_full ? 3'(j + LANES) : 3'(j))) begin
          carry_slot[j] = carry_slot[j] | head_data[l*ENTRY_W +: ENTRY_W];
        end
      end
    end
  end

  // carry register
  always_ff @(posedge clk) begin
    for (int j = 0; j < CARRY; j++) begin
      if (take_ok && (form_full || 2'(j) >= carry_count)) begin
        carry_data[j] <= carry_slot[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_count <= '0;
    end else if (close_form) begin
      carry_count <= '0;
    end else if (take_ok) begin
      carry_count <= form_full ? 2'(total - 4'(LANES)) : 2'(total);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (forming) begin
      beat_count <= beat_last ? 4'd0 : beat_count + 4'd1;
    end else if (close_mark) begin
      beat_count <= '0;
    end
  end

  // beat stages
  // The newest beat of an open packet waits in s0 until the next beat or a close shows whether it
  // is the last one. Later stages hold only settled beats.
  logic [BEAT_W-1:0] s0_data;
  logic [BEAT_W-1:0] s1_data;
  logic [BEAT_W-1:0] s2_data;

  always_ff @(posedge clk) begin
    if (forming) begin
      for (int k = 0; k < LANES; k++) begin
        s0_data[k*ENTRY_W +: ENTRY_W] <= beat_slot[k];
      end
    end
    if (s0_advance) begin
      s1_data <= s0_data;
    end
    if (s1_advance) begin
      s2_data <= s1_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_last <= 1'b0;
      s0_entries <= '0;
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
      s1_entries <= '0;
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
      s2_entries <= '0;
    end else begin
      if (forming) begin
        s0_valid <= 1'b1;
        s0_last <= beat_last;
        s0_entries <= beat_entries;
      end else if (s0_advance) begin
        s0_valid <= 1'b0;
      end else if (close_mark) begin
        s0_last <= 1'b1;
      end

      if (s0_advance) begin
        s1_valid <= 1'b1;
        s1_last <= s0_last;
        s1_entries <= s0_entries;
      end else if (s1_advance) begin
        s1_valid <= 1'b0;
      end

      if (s1_advance) begin
        s2_valid <= 1'b1;
        s2_last <= s1_last;
        s2_entries <= s1_entries;
      end else if (s2_advance) begin
        s2_valid <= 1'b0;
      end
    end
  end

  // crc
  logic [31:0] packet_crc;
  logic [31:0] beat_user;

  fme_crc32 u_crc32 (
    .clk             (clk),
    .rst_n           (rst_n),
    .term_load       (s0_advance),
    .term_data       (s0_data),
    .combine_load    (s1_advance),
    .combine_entries (s1_entries),
    .update          (s2_advance),
    .update_entries  (s2_entries),
    .update_last     (s2_last),
    .packet_crc      (packet_crc)
  );

  assign beat_user = s2_last ? packet_crc : 32'd0;

  // skid register
  // The stages behind the output see only skid_valid, a register, so eg_tready reaches nothing but
  // the output registers and the skid flag.
  logic [BEAT_W-1:0] skid_data;
  logic [2:0]        skid_entries;
  logic              skid_last;
  logic [31:0]       skid_user;
  logic              out_take;

  assign out_take = ~eg_tvalid | eg_tready;

  always_ff @(posedge clk) begin
    if (s2_advance) begin
      skid_data <= s2_data;
      skid_entries <= s2_entries;
      skid_last <= s2_last;
      skid_user <= beat_user;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_take) begin
      skid_valid <= 1'b0;
    end else if (s2_advance) begin
      skid_valid <= 1'b1;
    end
  end

  // output registers
  logic [2:0]        out_entries;
  logic [2:0]        next_entries;
  logic [KEEP_W-1:0] next_keep;

  assign next_entries = skid_valid ? skid_entries : s2_entries;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      next_keep[k*KEEP_GROUP +: KEEP_GROUP] = {KEEP_GROUP{3'(k) < next_entries}};
    end
  end

  always_ff @(posedge clk) begin
    if (out_take && (skid_valid || s2_advance)) begin
      eg_tdata <= skid_valid ? skid_data : s2_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_tvalid <= 1'b0;
      eg_tkeep <= '0;
      eg_tlast <= 1'b0;
      eg_tuser <= '0;
      out_entries <= '0;
    end else if (out_take) begin
      eg_tvalid <= skid_valid | s2_advance;
      if (skid_valid || s2_advance) begin
        eg_tkeep <= next_keep;
        eg_tlast <= skid_valid ? skid_last : s2_last;
        eg_tuser <= skid_valid ? skid_user : beat_user;
        out_entries <= next_entries;
      end
    end
  end

  // shipped entries
  logic sent;
  logic last_sent;

  assign sent = eg_tvalid & eg_tready;
  assign last_sent = sent & eg_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ship_inc <= '0;
    end else begin
      ship_inc <= sent ? out_entries : 3'd0;
    end
  end

  // idle close
  logic       packet_open;
  logic       idle;
  logic [4:0] idle_count;
  logic       idle_close;

  assign packet_open = (carry_count != 2'd0) | (s0_valid & ~s0_last);
  assign idle = packet_open & ~|head_valid & ~close_pending;
  assign idle_close = idle & (idle_count == 5'(IDLE_CLOSE_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (!idle || idle_close) begin
      idle_count <= '0;
    end else begin
      idle_count <= idle_count + 5'd1;
    end
  end

  // flush
  // An entry the slice sends in the flush_req cycle is counted in the fifo two cycles later, so
  // the fill levels are taken then. Entries behind them wait until the packet has been closed.
  logic [1:0]          flush_delay;
  logic                flush_draining;
  logic                flush_draining_next;
  logic [SLICES*4-1:0] flush_left;
  logic [SLICES*4-1:0] flush_left_next;
  logic                flush_drained;
  logic                flush_closing;
  logic                flush_waiting;
  logic                close_pending_next;
  logic [2:0]          lasts;
  logic [2:0]          lasts_next;
  logic [2:0]          flush_wait;
  logic [2:0]          flush_wait_next;

  assign flush_drained = flush_draining & (flush_left == '0);

  always_comb begin
    flush_draining_next = flush_draining;
    if (flush_delay[1]) begin
      flush_draining_next = 1'b1;
    end else if (flush_drained) begin
      flush_draining_next = 1'b0;
    end

    for (int l = 0; l < SLICES; l++) begin
      flush_left_next[l*4 +: 4] = flush_left[l*4 +: 4];
      if (flush_delay[1]) begin
        flush_left_next[l*4 +: 4] = fill[l*4 +: 4] - {3'd0, pop[l]};
      end else if (pop[l]) begin
        flush_left_next[l*4 +: 4] = flush_left[l*4 +: 4] - 4'd1;
      end
    end

    close_pending_next = close_pending;
    if (idle_close || flush_drained) begin
      close_pending_next = 1'b1;
    end else if (close_done) begin
      close_pending_next = 1'b0;
    end
  end

  // the lane mask is registered from the next state to keep it off the crossbar select path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_delay <= '0;
      flush_draining <= 1'b0;
      flush_left <= '0;
      flush_closing <= 1'b0;
      close_pending <= 1'b0;
      lane_open <= '1;
    end else begin
      flush_delay <= {flush_delay[0], flush_req};
      flush_draining <= flush_draining_next;
      flush_left <= flush_left_next;
      close_pending <= close_pending_next;
      for (int l = 0; l < SLICES; l++) begin
        lane_open[l] <= ~close_pending_next & (~flush_draining_next | (flush_left_next[l*4 +: 4] != 4'd0));
      end
      if (flush_drained) begin
        flush_closing <= 1'b1;
      end else if (close_done) begin
        flush_closing <= 1'b0;
      end
    end
  end

  // flush_done follows the send of every last beat that was in flight when the flush closed
  assign lasts_next = lasts + {2'd0, (forming & beat_last) | close_mark} - {2'd0, last_sent};
  assign flush_wait_next = flush_wait - {2'd0, last_sent};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lasts <= '0;
      flush_waiting <= 1'b0;
      flush_wait <= '0;
      flush_done <= 1'b0;
    end else begin
      lasts <= lasts_next;
      flush_done <= 1'b0;
      if (flush_closing && close_done) begin
        flush_waiting <= 1'b1;
        flush_wait <= lasts_next;
      end else if (flush_waiting) begin
        flush_wait <= flush_wait_next;
        if (flush_wait_next == 3'd0) begin
          flush_waiting <= 1'b0;
          flush_done <= 1'b1;
        end
      end
    end
  end

  // checks
  one_flush: assert property (@(posedge clk) disable iff (!rst_n)
    !(flush_req && (flush_delay != 2'd0 || flush_draining || flush_closing || flush_waiting)));
  beat_held: assert property (@(posedge clk) disable iff (!rst_n)
    rst_n && eg_tvalid && !eg_tready |=> eg_tvalid && $stable(eg_tdata) && $stable(eg_tlast) && $stable(eg_tuser));
  beat_not_empty: assert property (@(posedge clk) disable iff (!rst_n) eg_tvalid |-> eg_tkeep[0]);

endmodule
