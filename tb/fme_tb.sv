module fme_tb;

  import fme_ref_pkg::*;
  import fme_tb_pkg::*;

  logic               clk = 1'b0;
  logic               reg_clk = 1'b0;
  logic               tck = 1'b0;
  logic               rst_n = 1'b0;
  logic               reg_rst_n = 1'b0;
  logic               trst_n;
  logic               tms;
  logic               tdi;
  logic               tdo;

  logic               evt_valid;
  logic               evt_ready;
  logic [127:0]       evt_data;

  logic               eg_tvalid;
  logic               eg_tready;
  logic [511:0]       eg_tdata;
  logic [63:0]        eg_tkeep;
  logic               eg_tlast;
  logic [31:0]        eg_tuser;

  logic               ftm_req_valid;
  logic [17:0]        ftm_req_index;
  logic [5:0]         ftm_req_tag;
  logic               ftm_req_credit;
  logic               ftm_rsp_valid;
  logic [5:0]         ftm_rsp_tag;
  logic [127:0]       ftm_rsp_data;

  logic               reg_req;
  logic               reg_write;
  logic [7:0]         reg_addr;
  logic [31:0]        reg_wdata;
  logic               reg_ack;
  logic [31:0]        reg_rdata;

  logic [31:0]        scan_in = '0;
  logic [31:0]        scan_out;
  logic               scan_en = 1'b0;
  logic               test_mode = 1'b0;

  real                period_ns = 0.64;
  string              test = "workload";
  int                 seed = 1;
  real                watchdog_ns = 60000.0;

  myeik_fme dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .eg_tvalid      (eg_tvalid),
    .eg_tready      (eg_tready),
    .eg_tdata       (eg_tdata),
    .eg_tkeep       (eg_tkeep),
    .eg_tlast       (eg_tlast),
    .eg_tuser       (eg_tuser),
    .ftm_req_valid  (ftm_req_valid),
    .ftm_req_index  (ftm_req_index),
    .ftm_req_tag    (ftm_req_tag),
    .ftm_req_credit (ftm_req_credit),
    .ftm_rsp_valid  (ftm_rsp_valid),
    .ftm_rsp_tag    (ftm_rsp_tag),
    .ftm_rsp_data   (ftm_rsp_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  fme_tb_events events (
    .clk       (clk),
    .rst_n     (rst_n),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .evt_data  (evt_data)
  );

  fme_tb_flow_memory memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .ftm_req_valid  (ftm_req_valid),
    .ftm_req_index  (ftm_req_index),
    .ftm_req_tag    (ftm_req_tag),
    .ftm_req_credit (ftm_req_credit),
    .ftm_rsp_valid  (ftm_rsp_valid),
    .ftm_rsp_tag    (ftm_rsp_tag),
    .ftm_rsp_data   (ftm_rsp_data)
  );

  fme_tb_egress egress (
    .clk       (clk),
    .rst_n     (rst_n),
    .eg_tvalid (eg_tvalid),
    .eg_tready (eg_tready),
    .eg_tdata  (eg_tdata),
    .eg_tkeep  (eg_tkeep),
    .eg_tlast  (eg_tlast),
    .eg_tuser  (eg_tuser)
  );

  fme_tb_reg_host host (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  fme_tb_tap tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // the core clock takes its period from the command line
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.64;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.0;
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #10.0;
      tck = ~tck;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // core reset and zeroing as seen at the event bus
  int     core_reset_cycles = 0;
  longint release_cycle = 0;
  longint ready_cycle = 0;
  bit     zeroing_checked = 1'b0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      core_reset_cycles++;
      if (core_reset_cycles > 2 && evt_ready !== 1'b0) begin
        model.error("evt_ready not low in core reset");
      end
      zeroing_checked = 1'b0;
    end else begin
      if (core_reset_cycles > 0) begin
        release_cycle = cycle;
        core_reset_cycles = 0;
      end
      if ($isunknown(evt_ready)) begin
        model.error("evt_ready unknown");
      end
      if (evt_ready === 1'b1 && !zeroing_checked) begin
        zeroing_checked = 1'b1;
        ready_cycle = cycle;
        if (cycle - release_cycle < 1024 || cycle - release_cycle > 1100) begin
          model.error($sformatf("evt_ready rose %0d cycles after core reset, zeroing takes 1024 and ends by 1100",
                                cycle - release_cycle));
        end
      end
    end
  end

  // register access

  task automatic read_reg(input bit [7:0] addr, output bit [31:0] data);
    host.access(1'b0, addr, '0, data);
  endtask

  task automatic write_reg(input bit [7:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    host.access(1'b1, addr, data, unused);
  endtask

  task automatic expect_reg(input string name, input bit [7:0] addr, input bit [31:0] expected,
                            input bit [31:0] mask = '1);
    bit [31:0] value;
    read_reg(addr, value);
    model.check_register(name, value & mask, expected & mask);
  endtask

  task automatic check_counters();
    expect_reg("EVENT_COUNT", REG_EVENT_COUNT, model.count_events);
    expect_reg("SHIP_COUNT", REG_SHIP_COUNT, model.count_ships);
    expect_reg("MISS_COUNT", REG_MISS_COUNT, model.count_misses);
    expect_reg("DROP_COUNT", REG_DROP_COUNT, model.count_drops);
    expect_reg("PASS_COUNT", REG_PASS_COUNT, model.count_passes);
    expect_reg("REPLAY_COUNT", REG_REPLAY_COUNT, model.count_replays);
    expect_reg("EPOCH", REG_EPOCH, {16'd0, model.epoch});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // resets and readiness

  task automatic wait_core_ready();
    int waited;
    bit [31:0] status;
    waited = 0;
    while (evt_ready !== 1'b1 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (evt_ready !== 1'b1) begin
      model.error("evt_ready still low 4000 cycles after core reset");
    end
    for (int reads = 0; reads < 8; reads++) begin
      read_reg(REG_STATUS, status);
      if (status[0]) begin
        break;
      end
    end
    if (!status[0]) begin
      model.error("STATUS.core_ready still low with evt_ready high");
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    tap.release_reset();
    @(negedge clk);
    rst_n = 1'b1;
    model.core_reset(cycle);
    wait_core_ready();
    tap.idle_from_reset();
  endtask

  // core reset alone, which the receiver and the flow-table queue share
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    model.core_reset(cycle);
    tracking = 1'b0;
    held = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // commands and phases

  // cycle after which events are behind the last stop marker
  longint stop_acked = 0;

  task automatic set_tracking(input bit on);
    bit resume;
    resume = !events.pause;
    events.drain();
    wait_cycles(8);
    write_reg(REG_CONTROL, {31'd0, on});
    tracking = on;
    events.pause = !resume;
  endtask

  task automatic start_pass(output longint issued);
    write_reg(REG_COMMAND, 32'h1);
    issued = host.issued_cycle;
    model.pass_started(host.issued_cycle, host.acked_cycle);
  endtask

  task automatic stop(output longint issued);
    held = 1'b1;
    model.stop_given();
    write_reg(REG_COMMAND, 32'h2);
    issued = host.issued_cycle;
    stop_acked = host.acked_cycle;
  endtask

  task automatic read_phase(output bit [31:0] value);
    read_reg(REG_PHASE, value);
    if (value[31:12] != 0 || value[7:5] != 0) begin
      model.error($sformatf("PHASE reads %h, bits outside its fields set", value));
    end
    if (value[2:0] > PHASE_REPLAY) begin
      model.error($sformatf("PHASE reads unknown phase code %0d", value[2:0]));
    end
  endtask

  // phases only move forward, from pass through stop pending and stop drain to replay
  task automatic wait_phase(input bit [2:0] target, input bit [7:0] allowed, input int limit, output bit [31:0] value);
    longint start;
    bit [2:0] last;
    start = cycle;
    last = 3'd0;
    forever begin
      read_phase(value);
      if (value[2:0] == target) begin
        break;
      end
      if (!allowed[value[2:0]]) begin
        model.error($sformatf("PHASE is %s while waiting for %s", phase_name(value[2:0]), phase_name(target)));
        break;
      end
      if (value[2:0] < last) begin
        model.error($sformatf("PHASE went back from %s to %s", phase_name(last), phase_name(value[2:0])));
      end
      last = value[2:0];
      if (cycle - start > limit) begin
        model.error($sformatf("PHASE still %s after %0d cycles, waiting for %s", phase_name(value[2:0]), limit,
                              phase_name(target)));
        break;
      end
    end
  endtask

  function automatic void check_closed(string what);
    if (egress.beats != 0) begin
      model.error($sformatf("%s ended with a packet of %0d beats still open", what, egress.beats));
    end
  endfunction

  task automatic finish_pass(input longint issued, input bit [2:0] after = PHASE_TRACKING, input int limit = 40000);
    bit [31:0] value;
    wait_phase(after, 8'b0000_0100, limit, value);
    model.pass_finished(issued, cycle);
    check_closed("pass");
  endtask

  task automatic finish_replay(input longint issued, input int limit = 40000);
    bit [31:0] value;
    wait_phase(PHASE_TRACKING, 8'b0011_1000, limit, value);
    held = 1'b0;
    $display("replay from the stop at cycle %0d ended by cycle %0d, PHASE %h", issued, cycle, value);
    model.replay_finished(issued, stop_acked, cycle, value[11:8]);
    check_closed("replay");
  endtask

  // with a stop during a pass, the pass ends first and the replay follows
  task automatic finish_pass_and_replay(input longint pass_issued, input longint stop_issued, input int limit = 40000);
    bit [31:0] value;
    bit pass_done;
    longint start;
    model.pass_open = 1'b0;
    pass_done = 1'b0;
    start = cycle;
    forever begin
      read_phase(value);
      if (!pass_done && value[2:0] != PHASE_PASS && value[2:0] != PHASE_STOP_PENDING) begin
        pass_done = 1'b1;
        model.pass_finished(pass_issued, cycle);
      end
      if (value[2:0] == PHASE_TRACKING) begin
        break;
      end
      if (value[2:0] < PHASE_PASS) begin
        model.error($sformatf("PHASE is %s with a stop pending", phase_name(value[2:0])));
        break;
      end
      if (cycle - start > limit) begin
        model.error($sformatf("PHASE still %s %0d cycles after a stop in a pass", phase_name(value[2:0]), limit));
        break;
      end
    end
    held = 1'b0;
    $display("pass and replay from the stop at cycle %0d ended by cycle %0d, PHASE %h", stop_issued, cycle, value);
    model.replay_finished(stop_issued, 0, cycle, value[11:8]);
    check_closed("replay");
  endtask

  task automatic run_events(input int count, input int rate = 100, input int limit = 20000);
    longint target;
    int waited;
    target = events.accepted + count;
    events.rate = rate;
    events.pause = 1'b0;
    waited = 0;
    while (events.accepted < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    events.drain();
    if (events.accepted < target) begin
      model.error($sformatf("only %0d of %0d events taken in %0d cycles", count - (target - events.accepted), count, limit));
    end
  endtask

  task automatic wait_entries(input longint count, input int limit = 20000);
    int waited;
    waited = 0;
    while (egress.entries < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (egress.entries < count) begin
      model.error($sformatf("%0d of %0d entries shipped after %0d cycles", egress.entries, count, limit));
    end
  endtask

  // a quiet pass and a quiet replay leave the destination equal to the table
  task automatic final_sequence();
    longint issued;
    events.drain();
    events.rate = 0;
    events.sweep_slice = -1;
    egress.ready_percent = 100;
    memory.wrong_index = 0;
    if (!tracking) begin
      set_tracking(1'b1);
    end
    start_pass(issued);
    finish_pass(issued);
    stop(issued);
    finish_replay(issued);
    model.final_check(cycle);
    check_counters();
  endtask

  // a core reset between two sequences of one run, so that the second starts from zeroed memories and the
  // bench settings of power-on
  task automatic restart_core();
    events.drain();
    events.defaults();
    memory.defaults();
    egress.defaults();
    core_reset(20);
    wait_core_ready();
    write_reg(REG_STATUS, 32'h6);
    expect_reg("STATUS after a core reset between sequences", REG_STATUS, 32'h1);
    expect_reg("PHASE after a core reset between sequences", REG_PHASE, 32'h0);
  endtask

  // words 0 and 1 of every bank fill the cache exactly
  function automatic void resident_pool();
    events.clear_pool();
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < model.banks; b++) begin
        events.add_words(s, b, 0, 1);
      end
    end
  endfunction

  // sixteen words of sixteen bits a bank, eight indices on each cache slot used
  function automatic void evicting_pool();
    events.clear_pool();
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < model.banks; b++) begin
        events.add_bits(s, b, 0, 15, 16);
      end
    end
  endfunction

  function automatic void dense_fill(int slice);
    for (int li = 0; li < model.cache_slots; li++) begin
      events.send(li * SLICES + slice);
    end
  endfunction

  // sustained rate on cache hits, then the peak power window

  task automatic run_workload();
    longint issued;
    longint stop_issued;
    longint logged_from;
    longint first_cycle;
    longint last_cycle;
    longint first_entries;
    longint last_entries;
    longint first_events;
    longint last_events;
    longint base;
    real    events_per_cycle;
    real    entries_per_slice_cycle;
    real    peak_start_ns;
    real    peak_end_ns;

    set_tracking(1'b1);
    for (int li = 0; li < model.cache_slots; li++) begin
      for (int s = 0; s < SLICES; s++) begin
        events.send(li * SLICES + s);
      end
    end

    // 45 more records a slice leave the log tail off the ring boundary at the pass start
    for (int i = 0; i < 45; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        events.send($urandom_range(model.cache_slots - 1) * SLICES + s);
      end
    end
    events.idle_script();

    resident_pool();
    events.balanced = 1'b1;
    events.age_percent = 20;
    events.delete_percent = 0;
    events.rate = 100;
    events.pause = 1'b0;
    base = egress.entries;
    start_pass(issued);
    logged_from = events.accepted;

    // steady window from 10% to 90% of the dense entries
    wait_entries(base + 205);
    first_cycle = cycle;
    first_entries = egress.entries;
    first_events = events.accepted;
    wait_entries(base + 1843);
    last_cycle = cycle;
    last_entries = egress.entries;
    last_events = events.accepted;
    events_per_cycle = real'(last_events - first_events) / real'(last_cycle - first_cycle);
    entries_per_slice_cycle = real'(last_entries - first_entries) / real'(SLICES * (last_cycle - first_cycle));
    $display("FIGURE events_per_cycle %0.4f", events_per_cycle);
    $display("FIGURE entries_per_slice_cycle %0.4f", entries_per_slice_cycle);
    $display("workload: window of %0d cycles, %0d events, %0d entries", last_cycle - first_cycle, last_events - first_events,
             last_entries - first_entries);
    if (events_per_cycle < 0.99 || entries_per_slice_cycle < 0.99) begin
      model.error($sformatf("sustained rate below 0.99: %0.4f events and %0.4f entries a slice a cycle", events_per_cycle,
                            entries_per_slice_cycle));
    end

    // about 225 records a slice for the replay, short of a wrapped log
    while (events.accepted - logged_from < 900) begin
      @(negedge clk);
    end
    events.drain();
    finish_pass(issued);

    // stop-phase replay with every slice busy and an event every cycle
    events.pause = 1'b0;
    base = egress.entries;
    stop(stop_issued);
    wait_entries(base + 1);
    peak_start_ns = $realtime;
    finish_replay(stop_issued);
    peak_end_ns = egress.last_beat_ns;
    $display("FIGURE peak_start_ns %0.3f", peak_start_ns);
    $display("FIGURE peak_end_ns %0.3f", peak_end_ns);
    $display("workload: replay shipped %0d entries over %0.1f ns", egress.entries - base, peak_end_ns - peak_start_ns);
    events.drain();

    final_sequence();
  endtask

  // a stream on word 255 of each bank in turn issues event ops without reads, so the scan waits its full
  // bound on every word there. a sweep sets a new bit in one other word a step, catches up with the scan and
  // keeps pace, so the scan meets words whose newest bit is still in the write-back buffer. an extra event
  // ahead of each swept one moves the swept word to the second buffer entry
  task automatic buffered_word_passes(input bit second_entry);
    longint issued;
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < model.banks; b++) begin
        for (int k = 0; k < 400; k++) begin
          if (second_entry) begin
            events.send(model.make_index(s, b, (k + 128) % 255, 96 + k / 255));
          end
          events.send(model.make_index(s, b, k % 255, 64 + k / 255));
          events.send(model.make_index(s, b, 255, $urandom_range(63)));
          events.send(model.make_index(s, b, 255, $urandom_range(63)));
        end
        wait_cycles(800);
        start_pass(issued);
        events.idle_script();
        finish_pass(issued);
      end
    end
  endtask

  // events and harvests meeting on one word and one cached entry

  task automatic run_collisions();
    longint issued;
    int      index;

    set_tracking(1'b1);

    // 67 hits in one pass, 16 beats and one of three entries, with eg_tready low from the 15th beat
    for (int i = 0; i < 67; i++) begin
      events.send(i * SLICES + i % SLICES);
    end
    events.idle_script();
    egress.stall_after_beat = 15;
    egress.stall_after_length = 200;
    start_pass(issued);
    finish_pass(issued);
    if (egress.stall_after_beat >= 0) begin
      model.error("the pass of 67 entries never reached its 15th beat");
    end

    // one word on consecutive cycles, then the same word with short gaps behind its write-back
    for (int b = 0; b < 128; b++) begin
      events.send(model.make_index(1, 0, 0, b));
    end
    for (int i = 0; i < 96; i++) begin
      events.send(model.make_index(1, 0, 0, $urandom_range(127)), OP_LEARN, $urandom_range(6));
      events.send(model.make_index(SLICES - 1, 1, 1, $urandom_range(127)), OP_AGE, $urandom_range(3));
    end
    events.idle_script();

    // passes under traffic on two hot words a slice
    events.clear_pool();
    for (int s = 0; s < SLICES; s++) begin
      events.add_words(s, 0, 0, 0);
      events.add_words(s, 1, 1, 1);
    end
    events.rate = 100;
    events.pause = 1'b0;
    egress.ready_percent = 60;
    start_pass(issued);
    finish_pass(issued);
    egress.ready_percent = 100;

    // every event aimed at one bank, with evictions
    events.drain();
    events.clear_pool();
    events.add_words(SLICES - 1, 1, 0, 7);
    events.spacing = 128;
    events.delete_percent = 20;
    events.rate = 100;
    events.pause = 1'b0;
    start_pass(issued);
    finish_pass(issued);
    events.drain();
    events.spacing = 0;
    events.delete_percent = 10;

    // scans meeting buffered words, first buffer entry
    buffered_word_passes(1'b0);

    // every event aimed at one cache macro of one slice while that slice harvests dense words
    for (int s = 0; s < SLICES; s++) begin
      dense_fill(s);
      events.idle_script();
      events.clear_pool();
      for (int li = s % model.cache_macros; li < model.cache_slots; li += model.cache_macros) begin
        events.add(li * SLICES + s);
      end
      events.rate = 100;
      events.pause = 1'b0;
      start_pass(issued);
      finish_pass(issued);
      events.drain();
    end

    final_sequence();
  endtask

  // evictions, slow and reordered responses, two misses of one entry, empty entries, bad responses

  task automatic run_misses();
    longint issued;
    longint stop_issued;
    int      late;
    int      early;
    int      late_evict;
    int      early_evict;
    int      deleted;
    bit      late_done;
    bit      early_done;
    int      waited;

    set_tracking(1'b1);
    memory.latency_min = 2;
    memory.latency_max = 8;

    // two misses of one entry in one replay, the first response held back (last slice)
    // or completed behind a stream of hits (the slice before)
    late = model.make_index(SLICES - 1, 1, 20, 7);
    late_evict = model.make_index(SLICES - 1, 1, 22, 7);
    early = model.make_index(SLICES - 2, 0, 30, 9);
    early_evict = model.make_index(SLICES - 2, 0, 32, 9);
    events.send(late);
    events.send(early);
    for (int b = 0; b < 120; b++) begin
      events.send(model.make_index(SLICES - 1, 0, 40, b));
      events.send(model.make_index(SLICES - 2, 1, 41, b));
    end
    events.send(late);
    events.send(early);
    events.send(late_evict);
    events.send(early_evict);
    events.idle_script();
    memory.hold_index = late;
    memory.hold_cycles = 400;
    stop(stop_issued);
    late_done = 1'b0;
    early_done = 1'b0;
    waited = 0;
    while (!(late_done && early_done) && waited < 4000) begin
      @(negedge clk);
      waited++;
      if (!late_done && memory.requests_of.exists(late)) begin
        events.send(late);
        events.send(late_evict);
        late_done = 1'b1;
      end
      if (!early_done && memory.requests_of.exists(early)) begin
        events.send(early);
        early_done = 1'b1;
      end
    end
    finish_replay(stop_issued);
    if (!memory.requests_of.exists(late) || memory.requests_of[late] < 2) begin
      $display("note: entry %0d was not requested twice in the replay", late);
    end

    // a late miss opens a packet behind one that the idle timeout closed, and eg_tready holds both
    late = model.make_index(0, 2, 50, 3);
    late_evict = model.make_index(0, 2, 52, 3);
    events.send(late);
    events.send(late_evict);
    for (int b = 0; b < 6; b++) begin
      events.send(model.make_index(SLICES - 1, 0, 60, b));
    end
    events.idle_script();
    memory.hold_index = late;
    memory.hold_cycles = 300;
    egress.stall = 3000;
    start_pass(issued);
    finish_pass(issued);

    // evictions under random latency, deletions stored as empty entries
    memory.latency_min = 1;
    memory.latency_max = 80;
    memory.credit_delay_max = 8;
    events.empty_deletes = 1'b1;
    events.delete_percent = 25;
    events.empty_percent = 5;
    events.spacing = 128;
    evicting_pool();
    deleted = model.make_index(0, 0, 9, 5);
    events.send(deleted);
    events.send(deleted, OP_DELETE);
    events.send(model.make_index(0, 0, 11, 5));
    run_events(600, 60);
    events.pause = 1'b0;
    egress.ready_percent = 50;
    start_pass(issued);
    finish_pass(issued);
    events.drain();
    egress.ready_percent = 100;

    // responses with the wrong index are dropped, counted and asked for again
    events.empty_percent = 0;
    memory.wrong_index = 3;
    run_events(300, 100);
    start_pass(issued);
    finish_pass(issued);
    if (memory.retries_seen != 3) begin
      model.error($sformatf("%0d requests issued again after 3 responses with the wrong index", memory.retries_seen));
    end

    // responses with a tag that is not outstanding are dropped and counted
    wait_cycles(64);
    memory.strays = 2;
    wait_cycles(64);
    if (memory.strays_sent != 2) begin
      model.error("stray responses were not sent");
    end
    final_sequence();
  endtask

  // replay under back-pressure, stop in a pass, stop with a full slice queue, wrapped log

  task automatic run_replay();
    longint issued;
    longint stop_issued;
    bit [31:0] value;
    int waited;

    set_tracking(1'b1);
    evicting_pool();
    events.spacing = 128;
    run_events(400, 100);

    // eg_tready mostly low and one slice flooded while the replay runs
    egress.ready_percent = 20;
    egress.stall = 300;
    stop(stop_issued);
    events.clear_pool();
    events.add_words(0, 0, 0, 1);
    events.add_words(0, 1, 0, 1);
    events.rate = 100;
    events.pause = 1'b0;
    finish_replay(stop_issued);
    events.drain();
    egress.ready_percent = 100;

    // stop during a pass takes effect when the pass ends
    evicting_pool();
    events.rate = 50;
    events.pause = 1'b0;
    egress.ready_percent = 40;
    start_pass(issued);
    stop(stop_issued);
    read_phase(value);
    if (value[2:0] != PHASE_STOP_PENDING) begin
      model.error($sformatf("PHASE is %s just after a stop in a pass", phase_name(value[2:0])));
    end
    finish_pass_and_replay(issued, stop_issued);
    events.drain();
    egress.ready_percent = 100;

    // stop while one slice still has events queued for one bank
    events.sweep_slice = 1;
    events.sweep_bank = 0;
    events.rate = 100;
    events.pause = 1'b0;
    waited = 0;
    while (waited < 200 && !(evt_ready === 1'b0 && waited > 40)) begin
      @(negedge clk);
      waited++;
    end
    events.pause = 1'b1;
    stop(stop_issued);
    finish_replay(stop_issued);
    events.drain();
    events.sweep_slice = -1;

    // more records than the ring holds in one slice's window, split by tracking off and on, which leave the
    // window where the pass put it
    start_pass(issued);
    finish_pass(issued);
    events.clear_pool();
    for (int b = 0; b < model.banks; b++) begin
      events.add_words(SLICES - 1, b, 0, 1);
    end
    run_events(300, 100);
    set_tracking(1'b0);
    set_tracking(1'b1);
    run_events(model.log_records - 240, 100);
    stop(stop_issued);
    evicting_pool();
    events.rate = 40;
    events.pause = 1'b0;
    finish_replay(stop_issued);
    events.drain();
    expect_reg("PHASE after a replay of one wrapped log", REG_PHASE, (1 << (8 + SLICES - 1)) | PHASE_TRACKING);

    // the events taken during that replay lie in no window, so the next replay scans every slice
    run_events(100, 100);
    stop(stop_issued);
    finish_replay(stop_issued);
    expect_reg("PHASE after a replay that follows a replay", REG_PHASE, ((1 << SLICES) - 1) << 8 | PHASE_TRACKING);

    final_sequence();
    expect_reg("PHASE after a replay that follows a pass", REG_PHASE, PHASE_TRACKING);
  endtask

  // a stream of events to distinct words of one bank during a pass with a stop pending

  task automatic run_starvation();
    longint issued;
    longint stop_issued;

    set_tracking(1'b1);
    resident_pool();
    run_events(200, 100);
    memory.latency_min = 2;
    memory.latency_max = 10;
    events.sweep_slice = 0;
    events.sweep_bank = 1;
    events.sweep_bits = 4;
    events.rate = 100;
    events.pause = 1'b0;
    start_pass(issued);
    stop(stop_issued);
    finish_pass_and_replay(issued, stop_issued, 60000);
    events.drain();
    events.sweep_slice = -1;
    $display("starvation: %0d events taken during the pass and replay", events.accepted);

    // scans meeting buffered words, second buffer entry
    buffered_word_passes(1'b1);
    final_sequence();
  endtask

  // a pass over slice 0 with events streaming on none, one or both of words 254 and 255 of bank 1. every other
  // word of the bank holds one entry stored empty, whose harvest misses and leaves a flow-table request a fixed
  // number of cycles after the bank grants it. the streamed bits stay off cache macro 0, where those entries lie,
  // to keep their lookups from waiting behind cache writes
  task automatic stream_pass(input int streamed, output longint requested[254]);
    longint issued;
    int index;

    for (int w = 0; w < 254; w++) begin
      events.send(model.make_index(0, 1, w, 4 * (w % 32)), OP_EMPTY);
    end
    events.idle_script();
    wait_cycles(300);

    events.clear_pool();
    if (streamed > 0) begin
      events.alternate_slice = 0;
      events.alternate_bank = 1;
      events.alternate_words = '{254, streamed > 1 ? 255 : 254};
      events.alternate_bits.delete();
      for (int b = 0; b < 128; b++) begin
        if (b % 4 != 0) begin
          events.alternate_bits.push_back(b);
        end
      end
      events.rate = 100;
      events.pause = 1'b0;
      wait_cycles(40);
    end
    start_pass(issued);
    finish_pass(issued);
    events.drain();
    events.alternate_slice = -1;

    for (int w = 0; w < 254; w++) begin
      index = model.make_index(0, 1, w, 4 * (w % 32));
      if (!memory.requested_at.exists(index) || memory.requested_at[index] < issued) begin
        model.error($sformatf("entry %0d of word %0d of bank 1 was not requested in the pass from cycle %0d", index, w,
                              issued));
        requested[w] = 0;
      end else begin
        requested[w] = memory.requested_at[index];
      end
    end
  endtask

  // two streamed words hold both write-back buffer entries, so a harvest op on a third word of the bank is
  // refused by admission when it turns urgent, and issues once the event ops have left and an entry is written
  // back. an op admitted when urgent issues after 16 cycles. the wait of each op is its request spacing less
  // that of the quiet pass
  task automatic run_harvest_refused();
    longint quiet[254];
    longint one_word[254];
    longint two_words[254];
    int     wait_one;
    int     wait_two;
    int     longest_one;
    int     longest_two;
    int     refused;

    set_tracking(1'b1);
    stream_pass(0, quiet);
    stream_pass(1, one_word);
    stream_pass(2, two_words);

    longest_one = 0;
    longest_two = 0;
    refused = 0;
    for (int w = 1; w < 254; w++) begin
      wait_one = int'((one_word[w] - one_word[w - 1]) - (quiet[w] - quiet[w - 1]));
      wait_two = int'((two_words[w] - two_words[w - 1]) - (quiet[w] - quiet[w - 1]));
      longest_one = wait_one > longest_one ? wait_one : longest_one;
      longest_two = wait_two > longest_two ? wait_two : longest_two;
      if (wait_two > 16) begin
        refused++;
      end
      if (wait_two > 21) begin
        model.error($sformatf("harvest op on word %0d of bank 1 waited %0d cycles with two words streaming", w,
                              wait_two));
      end
    end
    $display("harvest_refused: longest harvest wait %0d cycles with one word streaming, %0d with two", longest_one,
             longest_two);
    $display("harvest_refused: %0d of 253 harvest ops waited past 16 cycles with two words streaming", refused);
    if (refused == 0) begin
      model.error("no harvest op waited past 16 cycles with two words streaming, so none was refused by admission");
    end

    final_sequence();
  endtask

  // each reset alone in mid-traffic, each port used in its first cycle after release

  task automatic run_resets();
    longint issued;
    bit [31:0] value;
    bit [31:0] idcode;
    bit [3:0] code;
    int waited;

    // core reset with misses outstanding and a packet half sent
    set_tracking(1'b1);
    evicting_pool();
    events.spacing = 128;
    memory.latency_min = 60;
    memory.latency_max = 160;
    run_events(500, 100);
    events.rate = 100;
    events.pause = 1'b0;
    start_pass(issued);
    waited = 0;
    while (!(egress.beats > 0 && memory.open_count() > 0) && waited < 6000) begin
      @(negedge clk);
      waited++;
    end
    if (egress.beats == 0) begin
      model.error("no packet open before the core reset");
    end
    memory.stray_in_reset = 1'b1;
    core_reset(20);
    waited = 0;
    while (evt_ready !== 1'b1 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    if (events.first_accept != ready_cycle) begin
      model.error($sformatf("the event offered through the core reset was taken at cycle %0d, evt_ready rose at %0d",
                            events.first_accept, ready_cycle));
    end
    events.drain();
    memory.latency_min = 2;
    memory.latency_max = 30;
    wait_core_ready();
    expect_reg("STATUS", REG_STATUS, 32'h3);
    write_reg(REG_STATUS, 32'h2);
    expect_reg("STATUS", REG_STATUS, 32'h1);
    expect_reg("CONTROL", REG_CONTROL, 32'h0);
    expect_reg("PHASE", REG_PHASE, 32'h0);
    check_counters();

    // tracking again, then the register port reset during an access
    set_tracking(1'b1);
    run_events(300, 100);
    events.rate = 50;
    events.pause = 1'b0;
    fork
      read_reg(REG_EVENT_COUNT, value);
      begin
        repeat (3) @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (4) @(negedge reg_clk);
      end
    join
    reg_rst_n = 1'b1;
    host.limit = 64;
    host.access(1'b0, REG_EPOCH, '0, value, 1'b1);
    host.limit = 16;
    model.check_register("EPOCH in the first cycle after reg_rst_n", value, {16'd0, model.epoch});
    expect_reg("STATUS", REG_STATUS, 32'h1);
    expect_reg("CONTROL", REG_CONTROL, 32'h1, 32'h1);
    expect_reg("PHASE", REG_PHASE, PHASE_TRACKING, 32'h7);

    // tap reset part way into a scan, then an IDCODE read at once
    tap.scan_ir(4'b1111, code);
    tap.reset_in_scan(9);
    tap.scan_dr(32, '0, idcode);
    model.check_register("IDCODE after trst_n", idcode, IDCODE_VALUE);
    tap.check_bypass(4'b1111);
    tap.check_bypass(4'b0110);
    tap.read_idcode(idcode);
    model.check_register("IDCODE", idcode, IDCODE_VALUE);

    // test-logic-reset by tms alone selects IDCODE and clears MBIST_CTRL
    tap.write_start(1'b0);
    tap.read_status(value);
    tap.reset_logic();
    tap.scan_dr(32, '0, idcode);
    model.check_register("IDCODE after test-logic-reset by tms", idcode, IDCODE_VALUE);
    tap.write_start(1'b0);
    events.drain();

    final_sequence();
  endtask

  // register map, ignored commands, refusals and sticky flags

  task automatic run_registers();
    longint issued;
    bit [31:0] value;
    bit [7:0] unmapped[6] = '{8'h08, 8'h0C, 8'h38, 8'h3C, 8'h80, 8'hFC};
    bit [7:0] counters[6] = '{REG_EVENT_COUNT, REG_SHIP_COUNT, REG_MISS_COUNT, REG_DROP_COUNT, REG_PASS_COUNT,
                              REG_REPLAY_COUNT};

    expect_reg("ID", REG_ID, ID_VALUE);
    expect_reg("STATUS after power-on", REG_STATUS, 32'h3);
    write_reg(REG_STATUS, 32'h2);
    expect_reg("STATUS", REG_STATUS, 32'h1);
    expect_reg("CONTROL", REG_CONTROL, 32'h0);
    expect_reg("COMMAND", REG_COMMAND, 32'h0);
    expect_reg("PHASE", REG_PHASE, 32'h0);
    expect_reg("EPOCH", REG_EPOCH, 32'h0);
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      expect_reg($sformatf("unmapped %h", unmapped[i]), unmapped[i], 32'h0);
    end
    foreach (counters[i]) begin
      write_reg(counters[i], 32'hFFFF_FFFF);
    end
    check_counters();
    write_reg(REG_EPOCH, 32'h1234_BEEF);
    model.epoch = 16'hBEEF;
    expect_reg("EPOCH", REG_EPOCH, 32'hBEEF);
    write_reg(REG_STATUS, 32'hFFFF_FFF8);
    expect_reg("STATUS", REG_STATUS, 32'h1);

    // commands outside tracking are ignored
    write_reg(REG_COMMAND, 32'h1);
    write_reg(REG_COMMAND, 32'h2);
    wait_cycles(200);
    expect_reg("PHASE after commands in idle", REG_PHASE, 32'h0);
    check_counters();

    // tracking, a pass with a second start ignored
    events.drain();
    write_reg(REG_CONTROL, 32'hFFFF_FFFF);
    tracking = 1'b1;
    expect_reg("CONTROL", REG_CONTROL, 32'h1);
    expect_reg("PHASE", REG_PHASE, PHASE_TRACKING);
    write_reg(REG_COMMAND, 32'hFFFF_FFFC);
    expect_reg("PHASE after a command with no bit of its fields", REG_PHASE, PHASE_TRACKING);
    write_reg(REG_EPOCH, 32'h0000_FFFF);
    model.epoch = 16'hFFFF;
    resident_pool();
    run_events(200, 100);
    start_pass(issued);
    write_reg(REG_COMMAND, 32'h1);
    finish_pass(issued);
    check_counters();

    // start and stop in one write, of which the stop alone acts
    run_events(100, 100);
    held = 1'b1;
    model.stop_given();
    write_reg(REG_COMMAND, 32'h3);
    issued = host.issued_cycle;
    stop_acked = host.acked_cycle;
    finish_replay(issued);
    check_counters();

    // a second stop during the replay is ignored
    run_events(200, 100);
    egress.stall = 3000;
    stop(issued);
    wait_phase(PHASE_REPLAY, 8'b0001_1000, 4000, value);
    write_reg(REG_COMMAND, 32'h2);
    egress.stall = 0;
    finish_replay(issued);
    wait_cycles(300);
    expect_reg("PHASE after a stop in replay", REG_PHASE, PHASE_TRACKING, 32'h7);
    check_counters();

    // clearing track_enable during a pass lets the pass finish, then idle
    run_events(200, 100);
    start_pass(issued);
    set_tracking(1'b0);
    finish_pass(issued, PHASE_IDLE);
    check_counters();

    // core register access in core reset is refused at once, port registers still answer
    @(negedge clk);
    rst_n = 1'b0;
    model.core_reset(cycle);
    tracking = 1'b0;
    wait_cycles(16);
    read_reg(REG_CONTROL, value);
    model.check_register("CONTROL in core reset", value, 32'h0);
    if (host.latency > 8) begin
      model.error($sformatf("refused access took %0d reg_clk cycles", host.latency));
    end
    expect_reg("STATUS in core reset", REG_STATUS, 32'h6);
    rst_n = 1'b1;
    wait_cycles(40);
    write_reg(REG_CONTROL, 32'h1);
    wait_core_ready();
    expect_reg("CONTROL after a refused write", REG_CONTROL, 32'h0, 32'h1);
    expect_reg("STATUS", REG_STATUS, 32'h7);
    write_reg(REG_STATUS, 32'h6);
    expect_reg("STATUS", REG_STATUS, 32'h1);
    check_counters();

    // an access waiting when the core enters reset still completes
    fork
      read_reg(REG_PASS_COUNT, value);
      begin
        repeat (2) @(negedge reg_clk);
        @(negedge clk);
        rst_n = 1'b0;
        model.core_reset(cycle);
      end
    join
    if (!host.answered) begin
      model.error("access waiting at a core reset was not answered");
    end
    wait_cycles(20);
    rst_n = 1'b1;
    wait_core_ready();
    write_reg(REG_STATUS, 32'h6);
    expect_reg("STATUS", REG_STATUS, 32'h1);

    final_sequence();
  endtask

  // memory bist through the tap

  task automatic bist_status_wait(output bit [31:0] status, input int limit = 400);
    int polls;
    polls = 0;
    forever begin
      tap.read_status(status);
      polls++;
      if (status[1] && !status[0]) begin
        break;
      end
      if (polls >= limit) begin
        model.error($sformatf("MBIST_STATUS still %h after %0d reads", status, polls));
        break;
      end
    end
  endtask

  task automatic run_bist();
    bit [31:0] status;
    bit [31:0] value;
    bit [31:0] idcode;
    longint accepted;
    bit busy_seen;
    bit phase_busy_seen;
    bit previous_busy;
    longint interval_taken;
    longint issued;
    int polls;

    // a start while tracking is refused
    set_tracking(1'b1);
    resident_pool();
    events.rate = 50;
    events.pause = 1'b0;
    tap.write_start(1'b1);
    tap.write_start(1'b0);
    for (polls = 0; polls < 20; polls++) begin
      tap.read_status(status);
      if (status[0]) begin
        model.error("bist ran although the phase controller was tracking");
      end
      if (status[3]) begin
        break;
      end
    end
    if (!status[3]) begin
      model.error($sformatf("start while tracking not reported as refused, MBIST_STATUS %h", status));
    end
    expect_reg("PHASE after a refused bist start", REG_PHASE, PHASE_TRACKING, 32'h1F);
    set_tracking(1'b0);
    events.drain();

    // five sessions with traffic offered and refused at the event bus
    events.rate = 100;
    events.pause = 1'b0;
    tap.write_start(1'b1);
    busy_seen = 1'b0;
    phase_busy_seen = 1'b0;
    accepted = 0;
    interval_taken = 0;
    // busy reaches the tap late, so judge a poll interval only once the next poll still shows busy
    previous_busy = 1'b0;
    for (polls = 0; polls < 400; polls++) begin
      tap.read_status(status);
      if (status[0] && !busy_seen) begin
        busy_seen = 1'b1;
        model.bist_ran();
        read_reg(REG_PHASE, value);
        phase_busy_seen = value[4];
        write_reg(REG_CONTROL, 32'h1);
        tracking = 1'b1;
        start_pass(issued);
        if (polls < 20) begin
          tap.reset_in_scan(5);
          tap.read_idcode(idcode);
          model.check_register("IDCODE after trst_n in bist", idcode, IDCODE_VALUE);
        end
      end
      if (status[0] && previous_busy && interval_taken != 0) begin
        model.error($sformatf("%0d events taken while bist was busy", interval_taken));
      end
      interval_taken = status[0] && previous_busy ? events.accepted - accepted : 0;
      previous_busy = status[0];
      accepted = events.accepted;
      if (status[1] && !status[0]) begin
        break;
      end
    end
    events.drain();
    if (!busy_seen) begin
      model.error("MBIST_STATUS never showed busy");
    end
    if (!phase_busy_seen) begin
      model.error("PHASE.bist_busy not set during bist");
    end
    if (!status[1] || status[0]) begin
      model.error($sformatf("bist not done, MBIST_STATUS %h", status));
    end
    if (status[2] || status[3]) begin
      model.error($sformatf("bist reports fail %0d refused %0d (first macro %0d)", status[2], status[3], status[8:4]));
    end
    $display("FIGURE mbist_cycles %0d", status[31:16]);
    if (status[31:16] == 0 || status[31:16] > 20000) begin
      model.error($sformatf("bist took %0d core cycles, the limit is 20000", status[31:16]));
    end
    tap.write_start(1'b0);

    // the pass started during the run finds every bit clear, so it ships only events taken after the run
    finish_pass(issued);

    // tracking after bist starts from empty memories
    evicting_pool();
    events.spacing = 128;
    run_events(400, 100);
    final_sequence();
  endtask

  // trst_n alone resets the tap, and a bist run in progress goes on to its end
  task automatic run_tap_reset();
    longint issued;
    bit [31:0] status;
    bit [31:0] idcode;
    bit [31:0] phase_before;
    bit [31:0] phase_after;
    bit [15:0] first_cycles;
    longint reset_cycle;
    longint read_cycle;
    int polls;
    int seen_busy;
    int seen_done;

    // trst_n alone during a pass under traffic
    set_tracking(1'b1);
    resident_pool();
    run_events(300, 100);
    events.rate = 100;
    events.pause = 1'b0;
    start_pass(issued);
    wait_cycles(200);
    tap.reset_alone(3);
    tap.scan_dr(32, '0, idcode);
    model.check_register("IDCODE after trst_n in a pass", idcode, IDCODE_VALUE);
    events.drain();
    finish_pass(issued);
    set_tracking(1'b0);

    // a first run to its end
    tap.write_start(1'b1);
    bist_status_wait(status);
    first_cycles = status[31:16];
    $display("tap_reset: first bist run, MBIST_STATUS %h", status);
    if (status[3:2] != 2'b00 || status[8:4] != 0) begin
      model.error($sformatf("first bist run reports fail %0d refused %0d (first macro %0d)", status[2], status[3],
                            status[8:4]));
    end
    if (first_cycles == 0 || first_cycles > 20000) begin
      model.error($sformatf("first bist run took %0d core cycles", first_cycles));
    end
    tap.write_start(1'b0);
    model.bist_ran();

    // a second run, with trst_n asserted alone once it is busy
    tap.write_start(1'b1);
    status = '0;
    for (polls = 0; polls < 20 && !status[0]; polls++) begin
      tap.read_status(status);
    end
    if (!status[0]) begin
      model.error($sformatf("second bist run not busy, MBIST_STATUS %h", status));
    end
    reset_cycle = cycle;
    tap.reset_alone(3);
    tap.scan_dr(32, '0, idcode);
    model.check_register("IDCODE in the first access after trst_n", idcode, IDCODE_VALUE);
    read_phase(phase_before);
    tap.read_status(status);
    read_cycle = cycle;
    read_phase(phase_after);
    if (phase_before[4] && phase_after[4]) begin
      model.check_register("MBIST_STATUS after trst_n in a run", status, 32'h0000_0001);
    end else begin
      model.error($sformatf("second bist run ended before MBIST_STATUS was read after trst_n (PHASE %h, then %h)",
                            phase_before, phase_after));
    end
    tap.write_start(1'b0);
    read_phase(phase_after);
    if (!phase_after[4]) begin
      model.error("second bist run ended before MBIST_CTRL was read after trst_n");
    end

    // the run ends with its own result
    bist_status_wait(status);
    $display("tap_reset: second bist run, MBIST_STATUS %h, trst_n at cycle %0d, status read by cycle %0d", status,
             reset_cycle, read_cycle);
    $display("tap_reset: done read by cycle %0d", cycle);
    model.check_register("MBIST_STATUS at the end of the run that trst_n met", status, {first_cycles, 16'h0002});
    model.bist_ran();
    wait_cycles(400);
    tap.read_status(status);
    model.check_register("MBIST_STATUS 400 cycles later", status, {first_cycles, 16'h0002});

    // one run for each capture edge around the end of a run, each met by trst_n, so that one capture is the
    // first to see done. tap pauses are off to keep the edges of each run in the same place. busy and done
    // have synchronizers of their own, so busy is not judged at the end of the run. a run of 12,806 cycles
    // shows done first at edge 413
    tap.pauses = 1'b0;
    seen_busy = 0;
    seen_done = 0;
    for (int offset = 411; offset <= 415; offset++) begin
      tap.write_start(1'b0);
      tap.align();
      tap.write_start(1'b1);
      tap.idle_until(tap.update_edge + 100);
      tap.reset_alone(3);
      tap.read_status_at(tap.update_edge + offset, status);
      if (status[1]) begin
        seen_done++;
        model.check_register($sformatf("MBIST_STATUS captured %0d tck edges after the start", offset),
                             status & ~32'h1, {first_cycles, 16'h0002});
      end else begin
        seen_busy++;
        model.check_register($sformatf("MBIST_STATUS captured %0d tck edges after the start", offset),
                             status & ~32'h1, 32'h0);
        bist_status_wait(status);
      end
      model.bist_ran();
    end
    tap.pauses = 1'b1;
    tap.write_start(1'b0);
    $display("tap_reset: %0d captures before the end of the run, %0d after", seen_busy, seen_done);
    if (seen_busy == 0 || seen_done == 0) begin
      model.error("the captures did not straddle the end of the run");
    end

    // tracking after the runs
    set_tracking(1'b1);
    evicting_pool();
    events.spacing = 128;
    run_events(400, 100);
    final_sequence();
  endtask

  // a stuck bit in one cache macro is reported with its macro id
  string fault_macro = "g_slice[1].u_slice.u_cache.g_macro[0].u_sram.u_macro";

  task automatic run_bist_fault();
    bit [31:0] status;
    int fault_id;

    fault_id = model.cache_macro(1, 0);
    fme_macro_fault_pkg::fault_path = fault_macro;
    fme_macro_fault_pkg::fault_bit = 77;
    fme_macro_fault_pkg::fault_value = 1'b1;
    tap.write_start(1'b1);
    bist_status_wait(status);
    if (!status[2]) begin
      model.error($sformatf("stuck bit in macro %0d not found, MBIST_STATUS %h", fault_id, status));
    end else if (status[8:4] != fault_id) begin
      model.error($sformatf("bist names macro %0d as the first failure, the fault is in macro %0d", status[8:4], fault_id));
    end
    $display("FIGURE mbist_cycles %0d", status[31:16]);
    tap.write_start(1'b0);
    model.bist_ran();

    // the same stuck bit in every 256x128 macro, as the path suffix matches each bitmap and cache macro. the four
    // macros of the first session, ids 8 to 11, fail in one cycle, so 8 is named ahead of the bitmaps' 0
    fme_macro_fault_pkg::fault_path = "u_sram.u_macro";
    tap.write_start(1'b1);
    bist_status_wait(status);
    if (!status[2]) begin
      model.error($sformatf("stuck bit in every bitmap and cache macro not found, MBIST_STATUS %h", status));
    end else if (status[8:4] != model.cache_macro(0, 0)) begin
      model.error($sformatf("bist names macro %0d as the first failure, the first session fails first in macro %0d",
                            status[8:4], model.cache_macro(0, 0)));
    end
    tap.write_start(1'b0);
    fme_macro_fault_pkg::fault_path = "";
    model.bist_ran();

    // a core reset abandons a run, and the start level held through it asks for nothing
    tap.write_start(1'b1);
    for (int polls = 0; polls < 20 && !status[0]; polls++) begin
      tap.read_status(status);
    end
    if (!status[0]) begin
      model.error($sformatf("second bist run not busy, MBIST_STATUS %h", status));
    end
    core_reset(20);
    wait_core_ready();
    tap.read_status(status);
    if (status[1:0] != 2'b00) begin
      model.error($sformatf("MBIST_STATUS %h after a core reset in a run, busy and done must read 0", status));
    end
    wait_cycles(400);
    tap.read_status(status);
    if (status[1:0] != 2'b00) begin
      model.error($sformatf("MBIST_STATUS %h: a start level held through a core reset started a run", status));
    end
    tap.write_start(1'b0);
    write_reg(REG_STATUS, 32'h6);
    expect_reg("STATUS", REG_STATUS, 32'h1);

    set_tracking(1'b1);
    resident_pool();
    run_events(300, 100);
    final_sequence();
  endtask

  // run

  function automatic void finish_run();
    $display("%s: %0d events, %0d entries in %0d packets, %0d requests, %0d cycles", test, events.accepted,
             egress.entries, egress.packets, memory.requests, cycle);
    $display("%0d partial beats, %0d packets dropped at reset, %0d wrong-index and %0d stray responses, %0d empty entries read, at most %0d tags open",
             egress.partial_beats, egress.discarded, memory.wrong_sent, memory.strays_sent, memory.empty_reads, memory.most_open);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", model.errors);
    end
    $finish;
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    power_on();
    case (test)
      "workload": run_workload();
      "collisions": run_collisions();
      "misses": run_misses();
      "replay": run_replay();
      "starvation": begin
        run_starvation();
        restart_core();
        run_harvest_refused();
      end
      "resets": run_resets();
      "registers": run_registers();
      "bist": begin
        run_bist();
        restart_core();
        run_tap_reset();
      end
      "bist_fault": run_bist_fault();
      "harvest_refused": run_harvest_refused();
      "tap_reset": run_tap_reset();
      default: model.error($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    string name;
    name = test;
    void'($value$plusargs("test=%s", name));
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = name == "bist" || name == "tap_reset" ? 120000.0 : 80000.0;
    end
    #(watchdog_ns);
    model.error($sformatf("watchdog: test %s still running at %0.0f ns", test, watchdog_ns));
    finish_run();
  end

endmodule
