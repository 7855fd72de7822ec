module fme_tb_flow_memory
  import fme_ref_pkg::*;
  import fme_tb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               ftm_req_valid,
  input  logic [INDEX_W-1:0] ftm_req_index,
  input  logic [5:0]         ftm_req_tag,
  output logic               ftm_req_credit,
  output logic               ftm_rsp_valid,
  output logic [5:0]         ftm_rsp_tag,
  output logic [ENTRY_W-1:0] ftm_rsp_data
);

  typedef struct {
    int     tag;
    int     index;
    entry_t data;
    longint due;
    bit     wrong;
  } response_t;

  // settings, written by the test
  int latency_min = 2;
  int latency_max = 24;
  int credit_delay_max = 4;
  int wrong_index = 0;
  int strays = 0;
  bit stray_in_reset = 1'b0;
  int hold_index = -1;
  int hold_cycles = 0;

  // state
  response_t waiting[$];
  longint    credit_due[$];
  int        credits = CREDITS;
  bit        open_tag[64] = '{default: 1'b0};
  int        open_index[64] = '{default: 0};
  bit        retry_tag[64] = '{default: 1'b0};
  int        reset_cycles = 0;

  // statistics
  int        requests = 0;
  int        requests_of[int];
  longint    requested_at[int];
  int        wrong_sent = 0;
  int        strays_sent = 0;
  int        retries_seen = 0;
  int        most_open = 0;
  int        empty_reads = 0;

  initial begin
    ftm_req_credit = 1'b0;
    ftm_rsp_valid = 1'b0;
    ftm_rsp_tag = '0;
    ftm_rsp_data = '0;
  end

  function automatic void defaults();
    latency_min = 2;
    latency_max = 24;
    credit_delay_max = 4;
    wrong_index = 0;
    strays = 0;
    stray_in_reset = 1'b0;
    hold_index = -1;
    hold_cycles = 0;
  endfunction

  function automatic int open_count();
    int count;
    count = 0;
    foreach (open_tag[t]) begin
      count += open_tag[t];
    end
    return count;
  endfunction

  // the table is read when the request arrives
  function automatic void take_request();
    response_t response;
    longint due;
    int tag;
    int index;
    tag = ftm_req_tag;
    index = ftm_req_index;
    requests++;
    model.count_misses++;
    requests_of[index] = requests_of.exists(index) ? requests_of[index] + 1 : 1;
    requested_at[index] = cycle;
    if (credits <= 0) begin
      model.error($sformatf("cycle %0d: flow-table request (tag %0d, index %0d) without a credit", cycle, tag, index));
    end
    credits--;
    if (tag / 16 != model.slice_of(index)) begin
      model.error($sformatf("cycle %0d: request tag %0d does not name the slice of index %0d (bench built for %0d slices)",
                            cycle, tag, index, model.slices));
    end
    if (retry_tag[tag]) begin
      retries_seen++;
      if (open_index[tag] != index) begin
        model.error($sformatf("cycle %0d: tag %0d issued again for index %0d, it was index %0d", cycle, tag, index,
                              open_index[tag]));
      end
    end else if (open_tag[tag]) begin
      model.error($sformatf("cycle %0d: tag %0d issued while outstanding", cycle, tag));
    end
    if (!retry_tag[tag]) begin
      model.requested(index, cycle);
    end
    retry_tag[tag] = 1'b0;
    open_tag[tag] = 1'b1;
    open_index[tag] = index;
    if (open_count() > most_open) begin
      most_open = open_count();
    end
    response.tag = tag;
    response.index = index;
    response.data = model.read_entry(index);
    if (response.data[127:126] == OP_EMPTY) begin
      empty_reads++;
    end
    response.due = cycle + $urandom_range(latency_max, latency_min);
    response.wrong = 1'b0;
    if (index == hold_index) begin
      response.due = cycle + hold_cycles;
      hold_index = -1;
    end
    if (wrong_index > 0) begin
      response.wrong = 1'b1;
      wrong_index--;
    end
    waiting.push_back(response);
    due = cycle + 1 + $urandom_range(credit_delay_max);
    if (credit_due.size() > 0 && due <= credit_due[$]) begin
      due = credit_due[$] + 1;
    end
    credit_due.push_back(due);
  endfunction

  function automatic void send_response();
    int ready[$];
    int pick;
    response_t response;
    entry_t word;
    foreach (waiting[i]) begin
      if (waiting[i].due <= cycle) begin
        ready.push_back(i);
      end
    end
    if (ready.size() > 0) begin
      pick = ready[$urandom_range(ready.size() - 1)];
      response = waiting[pick];
      waiting.delete(pick);
      ftm_rsp_valid = 1'b1;
      ftm_rsp_tag = response.tag;
      ftm_rsp_data = response.data;
      if (response.wrong) begin
        // the design drops it, counts it and asks again with the same tag
        word = response.data;
        word[125:108] = word[125:108] ^ 18'h0_0104;
        word[SERIAL_LO +: 32] = SERIAL_WRONG_INDEX;
        ftm_rsp_data = word;
        retry_tag[response.tag] = 1'b1;
        model.count_drops++;
        wrong_sent++;
      end else begin
        open_tag[response.tag] = 1'b0;
      end
      return;
    end
    if (strays > 0 && waiting.size() == 0 && open_count() == 0) begin
      ftm_rsp_valid = 1'b1;
      ftm_rsp_tag = $urandom_range(63);
      word = model.read_entry($urandom_range(1023));
      word[SERIAL_LO +: 32] = SERIAL_STRAY;
      ftm_rsp_data = word;
      model.count_drops++;
      strays--;
      strays_sent++;
    end
  endfunction

  always @(negedge clk) begin
    ftm_req_credit = 1'b0;
    ftm_rsp_valid = 1'b0;
    ftm_rsp_tag = '0;
    ftm_rsp_data = '0;
    if (rst_n !== 1'b1) begin
      // the request queue shares rst_n, so everything queued is lost
      waiting.delete();
      credit_due.delete();
      credits = CREDITS;
      open_tag = '{default: 1'b0};
      retry_tag = '{default: 1'b0};
      reset_cycles++;
      if (reset_cycles > 2 && ftm_req_valid !== 1'b0) begin
        model.error("ftm_req_valid not low in core reset");
      end
      if (stray_in_reset && reset_cycles > 4) begin
        ftm_rsp_valid = 1'b1;
        ftm_rsp_tag = $urandom_range(63);
        ftm_rsp_data = {OP_LEARN, 18'd0, SERIAL_STRAY, 76'd0};
        stray_in_reset = 1'b0;
      end
    end else begin
      reset_cycles = 0;
      if ($isunknown(ftm_req_valid)) begin
        model.error("ftm_req_valid unknown");
      end
      if (ftm_req_valid === 1'b1) begin
        take_request();
      end
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        ftm_req_credit = 1'b1;
        credits++;
      end
      send_response();
    end
  end

endmodule
