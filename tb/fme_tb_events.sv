module fme_tb_events
  import fme_ref_pkg::*;
  import fme_tb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  output logic               evt_valid,
  input  logic               evt_ready,
  output logic [ENTRY_W-1:0] evt_data
);

  typedef struct {
    int       index;
    bit [1:0] op;
    int       gap;
  } request_t;

  // traffic settings, written by the test
  request_t script[$];
  int       pool[MAX_SLICES][$];
  int       rate = 0;
  bit       balanced = 1'b0;
  bit       pause = 1'b0;
  int       spacing = 0;
  int       age_percent = 10;
  int       delete_percent = 10;
  int       empty_percent = 0;
  bit       empty_deletes = 1'b0;
  int       sweep_slice = -1;
  int       sweep_bank = 0;
  int       sweep_word = 0;
  int       sweep_bits = 128;
  int       alternate_slice = -1;
  int       alternate_bank = 0;
  int       alternate_words[2] = '{0, 1};
  int       alternate_bits[$];

  // state
  bit       busy = 1'b0;
  bit       alternate_turn = 1'b0;
  entry_t   word = '0;
  int       gap_left = 0;
  int       bag[$];
  longint   last_accept[int];

  // statistics
  longint   accepted = 0;
  longint   accepted_slice[MAX_SLICES] = '{default: 0};
  longint   offered_cycles = 0;
  longint   first_accept = -1;

  initial begin
    evt_valid = 1'b0;
    evt_data = '0;
  end

  function automatic bit [1:0] pick_op();
    int roll;
    roll = $urandom_range(99);
    if (roll < empty_percent) begin
      return OP_EMPTY;
    end
    roll = $urandom_range(99);
    if (roll < delete_percent) begin
      return OP_DELETE;
    end
    if (roll < delete_percent + age_percent) begin
      return OP_AGE;
    end
    return OP_LEARN;
  endfunction

  function automatic int pick_slice();
    int filled[$];
    for (int s = 0; s < model.slices; s++) begin
      if (pool[s].size() > 0) begin
        filled.push_back(s);
      end
    end
    if (filled.size() == 0) begin
      return -1;
    end
    if (!balanced) begin
      return filled[$urandom_range(filled.size() - 1)];
    end
    if (bag.size() == 0) begin
      bag = filled;
      bag.shuffle();
    end
    return bag.pop_front();
  endfunction

  function automatic bit spaced(int index);
    if (spacing == 0 || !last_accept.exists(index)) begin
      return 1'b1;
    end
    return cycle - last_accept[index] >= spacing;
  endfunction

  // the flow-table write happens here, before the event is driven
  function automatic bit next_event();
    request_t request;
    int slice;
    int index;
    if (script.size() > 0) begin
      if (gap_left < script[0].gap) begin
        gap_left++;
        return 1'b0;
      end
      gap_left = 0;
      request = script.pop_front();
      word = model.write_entry(request.index, request.op, empty_deletes);
      return 1'b1;
    end
    if (pause || rate == 0 || $urandom_range(99) >= rate) begin
      return 1'b0;
    end
    if (alternate_slice >= 0) begin
      index = model.make_index(alternate_slice, alternate_bank, alternate_words[alternate_turn],
                               alternate_bits.size() > 0 ? alternate_bits[$urandom_range(alternate_bits.size() - 1)]
                                                         : $urandom_range(127));
      alternate_turn = !alternate_turn;
      word = model.write_entry(index, pick_op(), empty_deletes);
      return 1'b1;
    end
    if (sweep_slice >= 0) begin
      index = model.make_index(sweep_slice, sweep_bank, sweep_word, $urandom_range(sweep_bits - 1));
      sweep_word = (sweep_word + 1) % 256;
      word = model.write_entry(index, pick_op(), empty_deletes);
      return 1'b1;
    end
    for (int tries = 0; tries < 8; tries++) begin
      slice = pick_slice();
      if (slice < 0) begin
        return 1'b0;
      end
      index = pool[slice][$urandom_range(pool[slice].size() - 1)];
      if (spaced(index)) begin
        word = model.write_entry(index, pick_op(), empty_deletes);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // drive at the falling edge, so the transfer is known before the rising edge that makes it
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      first_accept = -1;
    end
    if (!busy) begin
      busy = next_event();
    end
    evt_valid = busy;
    evt_data = busy ? word : '0;
    if (busy) begin
      offered_cycles++;
    end
    if (busy && evt_ready === 1'b1) begin
      model.event_accepted(word, cycle + 1, tracking, tracking && !held);
      last_accept[entry_index(word)] = cycle + 1;
      accepted++;
      if (first_accept < 0) begin
        first_accept = cycle;
      end
      accepted_slice[model.slice_of(entry_index(word))]++;
      busy = 1'b0;
    end
  end

  function automatic void clear_pool();
    for (int s = 0; s < model.slices; s++) begin
      pool[s].delete();
    end
    bag.delete();
    sweep_slice = -1;
    alternate_slice = -1;
  endfunction

  // settings as at power-on, for a second sequence in the same run
  function automatic void defaults();
    clear_pool();
    rate = 0;
    balanced = 1'b0;
    pause = 1'b0;
    spacing = 0;
    age_percent = 10;
    delete_percent = 10;
    empty_percent = 0;
    empty_deletes = 1'b0;
    sweep_bank = 0;
    sweep_word = 0;
    sweep_bits = 128;
    alternate_bank = 0;
    alternate_words = '{0, 1};
    alternate_bits.delete();
    alternate_turn = 1'b0;
  endfunction

  function automatic void add(int index);
    pool[model.slice_of(index)].push_back(index);
  endfunction

  // bank, word range and bits of one slice
  function automatic void add_words(int slice, int bank, int first_word, int last_word);
    for (int w = first_word; w <= last_word; w++) begin
      for (int b = 0; b < 128; b++) begin
        add(model.make_index(slice, bank, w, b));
      end
    end
  endfunction

  function automatic void add_bits(int slice, int bank, int first_word, int last_word, int bits);
    for (int w = first_word; w <= last_word; w++) begin
      for (int b = 0; b < bits; b++) begin
        add(model.make_index(slice, bank, w, b));
      end
    end
  endfunction

  function automatic void send(int index, bit [1:0] op = OP_LEARN, int gap = 0);
    request_t request;
    request.index = index;
    request.op = op;
    request.gap = gap;
    script.push_back(request);
  endfunction

  // stop new traffic and wait until the event on the bus has been taken
  task automatic drain(input int limit = 4000);
    int waited;
    pause = 1'b1;
    waited = 0;
    while ((busy || script.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (busy || script.size() > 0) begin
      model.error($sformatf("event bus still busy after %0d cycles (evt_ready %b)", limit, evt_ready));
    end
  endtask

  task automatic idle_script(input int limit = 20000);
    int waited;
    waited = 0;
    while ((busy || script.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (busy || script.size() > 0) begin
      model.error($sformatf("%0d scripted events not taken after %0d cycles", script.size(), limit));
    end
  endtask

endmodule
