module fme_rob
  import fme_pkg::*;
#(
  parameter int SLICES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [SLICES-1:0]           miss_valid,
  input  logic [SLICES*4-1:0]         miss_slot,
  input  logic [SLICES*INDEX_W-1:0]   miss_index,
  output logic [SLICES-1:0]           ret_valid,
  output logic [SLICES*4-1:0]         ret_slot,
  output logic [SLICES*ENTRY_W-1:0]   ret_data,
  input  logic [SLICES-1:0]           ret_take,

  output logic                        ftm_req_valid,
  output logic [INDEX_W-1:0]          ftm_req_index,
  output logic [TAG_W-1:0]            ftm_req_tag,
  input  logic                        ftm_req_credit,
  input  logic                        ftm_rsp_valid,
  input  logic [TAG_W-1:0]            ftm_rsp_tag,
  input  logic [ENTRY_W-1:0]          ftm_rsp_data,

  output logic                        miss_inc,
  output logic                        drop_inc,

  input  logic [BIST_BUS_W-1:0]       bist_bus,
  output logic [1:0]                  bist_fail
);

  localparam int SLOTS = SLICES * SLOTS_PER_SLICE;
  localparam int SLICE_SEL_W = (SLICES > 2) ? 2 : 1;
  localparam int RING_PTR_W = 5;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int STORED_W = INDEX_W - SLICE_SEL_W;

  // miss arrival registers
  logic [SLICES-1:0]   arrive_valid;
  logic [3:0]          arrive_slot [SLICES];
  logic [STORED_W-1:0] arrive_index [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= '0;
    end else begin
      arrive_valid <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      arrive_slot[s] <= miss_slot[s*4 +: 4];
      arrive_index[s] <= miss_index[s*INDEX_W + SLICE_SEL_W +: STORED_W];
    end
  end

  // requested index per slot, without the low bits that name the slice
  logic [STORED_W-1:0] requested_index [SLOTS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < SLOTS_PER_SLICE; k++) begin
        if (arrive_valid[s] && arrive_slot[s] == 4'(k)) begin
          requested_index[s*SLOTS_PER_SLICE + k] <= arrive_index[s];
        end
      end
    end
  end

  // allocation order per slice
  // returns leave in allocation order, which keeps two misses on one index in request order. the ring
  // never holds more than the slice's 16 slots because the retire pointer trails the other two.
  logic [3:0]            ring [SLICES][SLOTS_PER_SLICE];
  logic [RING_PTR_W-1:0] alloc_ptr [SLICES];
  logic [RING_PTR_W-1:0] issue_ptr [SLICES];
  logic [RING_PTR_W-1:0] retire_ptr [SLICES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (arrive_valid[s]) begin
        ring[s][alloc_ptr[s][3:0]] <= arrive_slot[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        alloc_ptr[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (arrive_valid[s]) begin
          alloc_ptr[s] <= alloc_ptr[s] + 1'b1;
        end
      end
    end
  end

  // slot state
  logic [SLOTS-1:0] outstanding;
  logic [SLOTS-1:0] completed;
  logic [SLOTS-1:0] retry;

  // re-requests
  // the lowest pending tag is registered. the pick is stale in the cycle after a re-request is issued,
  // so none is taken then.
  logic             retry_ready;
  logic [TAG_W-1:0] retry_tag;
  logic             retry_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_ready <= 1'b0;
      retry_tag <= '0;
    end else begin
      retry_ready <= (|retry) & ~retry_grant;
      for (int t = SLOTS - 1; t >= 0; t--) begin
        if (retry[t]) begin
          retry_tag <= TAG_W'(t);
        end
      end
    end
  end

  // issue selection
  logic [SLICES-1:0]      issue_want;
  logic [3:0]             issue_candidate [SLICES];
  logic [4:0]             credits;
  logic                   queue_grant;
  logic                   issue_grant;
  logic [SLICE_SEL_W-1:0] issue_slice;
  logic [SLICE_SEL_W-1:0] issue_last;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      issue_want[s] = (issue_ptr[s] != alloc_ptr[s]);
      issue_candidate[s] = ring[s][issue_ptr[s][3:0]];
    end
  end

  always_comb begin
    queue_grant = 1'b0;
    issue_slice = issue_last;
    for (int offset = SLICES; offset >= 1; offset--) begin
      if (issue_want[issue_last + SLICE_SEL_W'(offset)]) begin
        queue_grant = 1'b1;
        issue_slice = issue_last + SLICE_SEL_W'(offset);
      end
    end
    retry_grant = retry_ready & (credits != 5'd0);
    queue_grant = queue_grant & (credits != 5'd0) & ~retry_ready;
    issue_grant = retry_grant | queue_grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_last <= '0;
      for (int s = 0; s < SLICES; s++) begin
        issue_ptr[s] <= '0;
      end
    end else if (queue_grant) begin
      issue_last <= issue_slice;
      issue_ptr[issue_slice] <= issue_ptr[issue_slice] + 1'b1;
    end
  end

  // flow-table credits
  logic credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 5'(FTM_CREDITS);
    end else begin
      credit_in <= ftm_req_credit;
      if (issue_grant && !credit_in) begin
        credits <= credits - 5'd1;
      end else if (!issue_grant && credit_in && credits != 5'(FTM_CREDITS)) begin
        credits <= credits + 5'd1;
      end
    end
  end

  // request output
  // the pin registers load zero between requests. they have no enable because a clock gate would eat
  // into the output budget.
  logic             issue_valid;
  logic [TAG_W-1:0] issue_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_tag <= '0;
    end else begin
      issue_valid <= issue_grant;
      issue_tag <= retry_ready ? retry_tag : {2'(issue_slice), issue_candidate[issue_slice]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ftm_req_valid <= 1'b0;
      ftm_req_tag <= '0;
      ftm_req_index <= '0;
      miss_inc <= 1'b0;
    end else begin
      ftm_req_valid <= issue_valid;
      miss_inc <= issue_valid;
      ftm_req_tag <= issue_valid ? issue_tag : '0;
      ftm_req_index <= issue_valid ? {requested_index[issue_tag[SLOT_W-1:0]], issue_tag[4 +: SLICE_SEL_W]}
                                   : '0;
    end
  end

  // response pin registers
  logic               response_valid;
  logic [TAG_W-1:0]   response_tag;
  logic [ENTRY_W-1:0] response_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= ftm_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_tag <= ftm_rsp_tag;
    response_data <= ftm_rsp_data;
  end

  // response check
  // a response with an outstanding tag is written at once and its index compared a cycle later. the write
  // does no harm when the index is wrong, because an outstanding slot holds no data yet.
  logic               tag_outstanding;
  logic               take_response;
  logic               write_enable;
  logic [5:0]         write_address;
  logic [ENTRY_W-1:0] write_data;

  assign tag_outstanding = (int'(response_tag) < SLOTS) & outstanding[response_tag[SLOT_W-1:0]];
  assign take_response = response_valid & tag_outstanding;

  logic                check_valid;
  logic                check_unexpected;
  logic [TAG_W-1:0]    check_tag;
  logic [STORED_W-1:0] check_index;
  logic                check_match;
  logic                response_complete;
  logic                response_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_unexpected <= 1'b0;
      check_tag <= '0;
    end else begin
      check_valid <= take_response;
      check_unexpected <= response_valid & ~tag_outstanding;
      check_tag <= response_tag;
    end
  end

  always_ff @(posedge clk) begin
    check_index <= requested_index[response_tag[SLOT_W-1:0]];
  end

  // write_data still holds the response under check
  assign check_match = ({check_index, check_tag[4 +: SLICE_SEL_W]} == write_data[INDEX_HI:INDEX_LO]);
  assign response_complete = check_valid & check_match;
  assign response_retry = check_valid & ~check_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_inc <= 1'b0;
    end else begin
      drop_inc <= check_unexpected | response_retry;
    end
  end

  // macro write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_address <= '0;
    end else begin
      write_enable <= take_response;
      write_address <= response_tag;
    end
  end

  // an empty entry leaves as a delete of the requested index
  always_ff @(posedge clk) begin
    if (response_valid) begin
      write_data <= response_data;
      if (response_data[STATE_HI:STATE_LO] == OP_EMPTY) begin
        write_data[STATE_HI:STATE_LO] <= OP_DELETE;
      end
    end
  end

  // return selection
  // head slot and ready flag are registered, so the flag lags the retire pointer by two cycles. a granted
  // slice has spent its return credit and is not granted again before ret_take, five cycles later at best.
  logic [SLICES-1:0]      return_credit;
  logic [SLICES-1:0]      return_ready;
  logic [3:0]             return_head [SLICES];
  logic [SLICES-1:0]      return_want;
  logic                   return_grant;
  logic [SLICE_SEL_W-1:0] return_slice;
  logic [SLICE_SEL_W-1:0] return_last;
  logic [3:0]             return_slot;
  logic [TAG_W-1:0]       return_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_ready <= '0;
      for (int s = 0; s < SLICES; s++) begin
        return_head[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        return_head[s] <= ring[s][retire_ptr[s][3:0]];
        return_ready[s] <= (retire_ptr[s] != issue_ptr[s])
                         & completed[s*SLOTS_PER_SLICE + int'(return_head[s])];
      end
    end
  end

  assign return_want = return_ready & return_credit;

  always_comb begin
    return_grant = 1'b0;
    return_slice = return_last;
    for (int offset = SLICES; offset >= 1; offset--) begin
      if (return_want[return_last + SLICE_SEL_W'(offset)]) begin
        return_grant = 1'b1;
        return_slice = return_last + SLICE_SEL_W'(offset);
      end
    end
    return_slot = return_head[return_slice];
  end

  assign return_tag = {2'(return_slice), return_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_last <= '0;
      return_credit <= '1;
      for (int s = 0; s < SLICES; s++) begin
        retire_ptr[s] <= '0;
      end
    end else begin
      if (return_grant) begin
        return_last <= return_slice;
        retire_ptr[return_slice] <= retire_ptr[return_slice] + 1'b1;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (return_grant && return_slice == SLICE_SEL_W'(s)) begin
          return_credit[s] <= 1'b0;
        end else if (ret_take[s]) begin
          return_credit[s] <= 1'b1;
        end
      end
    end
  end

  // macro read registers
  logic              read_enable;
  logic [5:0]        read_address;
  logic [SLICES-1:0] read_slice_hot;
  logic              read_stage;
  logic [SLICES-1:0] read_stage_slice_hot;
  logic [3:0]        read_stage_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
      read_slice_hot <= '0;
      read_stage <= 1'b0;
      read_stage_slice_hot <= '0;
      read_stage_slot <= '0;
    end else begin
      read_enable <= return_grant;
      read_address <= return_tag;
      read_slice_hot <= return_grant ? SLICES'(1) << return_slice : '0;
      read_stage <= read_enable;
      read_stage_slice_hot <= read_slice_hot;
      read_stage_slot <= read_address[3:0];
    end
  end

  // slot state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      completed <= '0;
      retry <= '0;
    end else begin
      for (int t = 0; t < SLOTS; t++) begin
        if (issue_valid && int'(issue_tag) == t) begin
          outstanding[t] <= 1'b1;
        end else if (take_response && int'(response_tag) == t) begin
          outstanding[t] <= 1'b0;
        end

        if (response_complete && int'(check_tag) == t) begin
          completed[t] <= 1'b1;
        end else if (read_enable && int'(read_address) == t) begin
          completed[t] <= 1'b0;
        end

        if (response_retry && int'(check_tag) == t) begin
          retry[t] <= 1'b1;
        end else if (retry_grant && int'(retry_tag) == t) begin
          retry[t] <= 1'b0;
        end
      end
    end
  end

  // reorder-buffer macros
  logic [63:0] read_low;
  logic [63:0] read_high;

  fme_regfile_64x64 #(
    .GROUP    (BIST_GROUP_LOG),
    .MACRO_ID (20)
  ) u_ram_low (
    .clk       (clk),
    .scan_en   (scan_en),
    .ren       (read_enable),
    .raddr     (read_address),
    .rdata     (read_low),
    .wen       (write_enable),
    .waddr     (write_address),
    .wdata     (write_data[63:0]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  fme_regfile_64x64 #(
    .GROUP    (BIST_GROUP_LOG),
    .MACRO_ID (21)
  ) u_ram_high (
    .clk       (clk),
    .scan_en   (scan_en),
    .ren       (read_enable),
    .raddr     (read_address),
    .rdata     (read_high),
    .wen       (write_enable),
    .waddr     (write_address),
    .wdata     (write_data[127:64]),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

  // return registers
  // one data register beside the macros drives every slice, and ret_valid names the one that takes it
  logic [ENTRY_W-1:0] return_data;
  logic [3:0]         return_slot_out;

  always_ff @(posedge clk) begin
    if (read_stage) begin
      return_data <= {read_high, read_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_slot_out <= '0;
      ret_valid <= '0;
    end else begin
      if (read_stage) begin
        return_slot_out <= read_stage_slot;
      end
      ret_valid <= read_stage ? read_stage_slice_hot : '0;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      ret_slot[s*4 +: 4] = return_slot_out;
      ret_data[s*ENTRY_W +: ENTRY_W] = return_data;
    end
  end

  // channel rules
  for (genvar s = 0; s < SLICES; s++) begin : g_miss_check
    a_miss_in_own_slice : assert property (@(posedge clk) disable iff (!rst_n)
      miss_valid[s] |-> miss_index[s*INDEX_W +: SLICE_SEL_W] == SLICE_SEL_W'(s));
  end

  a_request_with_credit : assert property (@(posedge clk) disable iff (!rst_n)
    issue_grant |-> credits != 5'd0);
  a_credit_limit : assert property (@(posedge clk) disable iff (!rst_n)
    credits <= 5'(FTM_CREDITS));
  a_return_with_credit : assert property (@(posedge clk) disable iff (!rst_n)
    return_grant |-> return_credit[return_slice]);
  a_one_return_open : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(ret_valid));

endmodule
