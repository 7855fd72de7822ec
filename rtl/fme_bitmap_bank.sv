module fme_bitmap_bank
  import fme_pkg::*;
#(
  parameter int MACRO_ID = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  event_valid,
  input  logic [7:0]            event_word,
  input  logic [6:0]            event_bit,
  output logic                  event_grant,

  input  logic                  harvest_valid,
  input  logic                  harvest_scan,
  input  logic [7:0]            harvest_word,
  input  logic [6:0]            harvest_bit,
  output logic                  harvest_grant,

  output logic                  result_valid,
  output logic                  result_any,
  output logic [7:0]            result_word,
  output logic [127:0]          result_bits,

  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic                  bist_fail
);

  localparam logic [1:0] KIND_EVENT = 2'd0;
  localparam logic [1:0] KIND_SCAN = 2'd1;
  localparam logic [1:0] KIND_REPLAY = 2'd2;

  // one-hot forwarding sources: macro, write stage, buffer entries
  localparam logic [3:0] SOURCE_MACRO = 4'b0001;
  localparam logic [3:0] SOURCE_WRITE = 4'b0010;
  localparam logic [3:0] SOURCE_BUFFER0 = 4'b0100;
  localparam logic [3:0] SOURCE_BUFFER1 = 4'b1000;

  localparam int AGED = 16;
  localparam int WAIT_BOUND = 21;

  // registers at the macro pins
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  // access, read, merge and write stages
  logic         access_valid;
  logic [1:0]   access_kind;
  logic [7:0]   access_word;
  logic [6:0]   access_bit;
  logic         access_fresh;

  logic         read_valid;
  logic [1:0]   read_kind;
  logic [7:0]   read_word;
  logic [6:0]   read_bit;
  logic         read_fresh;
  logic [127:0] read_data;

  logic         merge_valid;
  logic [1:0]   merge_kind;
  logic [7:0]   merge_word;
  logic [6:0]   merge_bit;
  logic         merge_fresh;
  logic [3:0]   merge_source;

  logic         write_valid;
  logic [7:0]   write_word;
  logic [127:0] write_data;
  logic         write_changed;
  logic         write_fresh;

  // write-back buffer
  logic [1:0]   buffer_valid;
  logic [7:0]   buffer_word [2];
  logic [127:0] buffer_data [2];

  logic [1:0]   reserved;
  logic [4:0]   harvest_wait;

  fme_sram_256x128 #(
    .GROUP    (BIST_GROUP_BITMAP),
    .MACRO_ID (MACRO_ID)
  ) u_sram (
    .clk       (clk),
    .scan_en   (scan_en),
    .ce        (macro_ce),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata),
    .rdata     (macro_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // words in flight or buffered
  logic [3:0] stage_valid;
  logic [7:0] stage_word [4];

  assign stage_valid = {write_valid, merge_valid, read_valid, access_valid};
  assign stage_word[0] = access_word;
  assign stage_word[1] = read_word;
  assign stage_word[2] = merge_word;
  assign stage_word[3] = write_word;

  // issue
  logic       event_skip;
  logic       harvest_skip;
  logic       room;
  logic       event_ok;
  logic       harvest_ok;
  logic       harvest_aged;
  logic       urgent;
  logic [1:0] writeback_eligible;
  logic       writeback_any;
  logic       writeback_index;
  logic       issue_event;
  logic       issue_harvest;
  logic       port_read;
  logic       port_write;

  always_comb begin
    event_skip = 1'b0;
    harvest_skip = 1'b0;
    for (int k = 0; k < 4; k++) begin
      event_skip = event_skip || (stage_valid[k] && stage_word[k] == event_word);
      harvest_skip = harvest_skip || (stage_valid[k] && stage_word[k] == harvest_word);
    end
    for (int i = 0; i < 2; i++) begin
      event_skip = event_skip || (buffer_valid[i] && buffer_word[i] == event_word);
      harvest_skip = harvest_skip || (buffer_valid[i] && buffer_word[i] == harvest_word);
    end
  end

  assign room = (reserved < 2'd2);
  assign event_ok = event_valid && (event_skip || room);
  assign harvest_ok = harvest_valid && (harvest_skip || room);
  assign harvest_aged = (harvest_wait >= 5'(AGED));
  assign urgent = harvest_valid && harvest_aged;

  // A buffered word is kept while any op on it is in flight or requested, so that an op which
  // skipped its read always finds the word in the write stage or the buffer when it merges.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      writeback_eligible[i] = buffer_valid[i]
                           && !(event_valid && event_word == buffer_word[i])
                           && !(harvest_valid && harvest_word == buffer_word[i]);
      for (int k = 0; k < 4; k++) begin
        if (stage_valid[k] && stage_word[k] == buffer_word[i]) begin
          writeback_eligible[i] = 1'b0;
        end
      end
    end
  end

  assign writeback_any = |writeback_eligible;
  assign writeback_index = !writeback_eligible[0];

  // Event ops are held for as long as an urgent harvest op waits, also when admission refuses it.
  // Events on the buffered words would otherwise keep both entries from being written back.
  assign issue_harvest = (urgent && harvest_ok)
                      || (!event_ok && harvest_ok && (harvest_skip || !writeback_any));
  assign issue_event = event_ok && !urgent;
  assign port_read = (issue_event && !event_skip) || (issue_harvest && !harvest_skip);
  assign port_write = !port_read && writeback_any;

  assign event_grant = issue_event;
  assign harvest_grant = issue_harvest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
      macro_addr <= '0;
    end else begin
      macro_ce <= port_read || port_write;
      macro_we <= port_write;
      if (port_write) begin
        macro_addr <= buffer_word[writeback_index];
      end else if (issue_event) begin
        macro_addr <= event_word;
      end else begin
        macro_addr <= harvest_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_write) begin
      macro_wdata <= buffer_data[writeback_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      harvest_wait <= '0;
    end else if (!harvest_valid || issue_harvest) begin
      harvest_wait <= '0;
    end else if (!(&harvest_wait)) begin
      harvest_wait <= harvest_wait + 5'd1;
    end
  end

  // access and read stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      access_valid <= issue_event || issue_harvest;
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_event) begin
      access_kind <= KIND_EVENT;
      access_word <= event_word;
      access_bit <= event_bit;
    end else begin
      access_kind <= harvest_scan ? KIND_SCAN : KIND_REPLAY;
      access_word <= harvest_word;
      access_bit <= harvest_bit;
    end
    access_fresh <= port_read;
    read_kind <= access_kind;
    read_word <= access_word;
    read_bit <= access_bit;
    read_fresh <= access_fresh;
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_fresh) begin
      read_data <= macro_rdata;
    end
  end

  // forwarding source, chosen a stage early
  logic [1:0] write_match;
  logic       write_target;
  logic [3:0] read_source;

  assign write_match[0] = buffer_valid[0] && buffer_word[0] == write_word;
  assign write_match[1] = buffer_valid[1] && buffer_word[1] == write_word;
  assign write_target = write_match[0] ? 1'b0 : (write_match[1] ? 1'b1 : buffer_valid[0]);

  always_comb begin
    read_source = SOURCE_MACRO;
    if (!read_fresh) begin
      if (merge_valid && merge_word == read_word) begin
        read_source = SOURCE_WRITE;
      end else if (write_valid && write_word == read_word) begin
        read_source = write_target ? SOURCE_BUFFER1 : SOURCE_BUFFER0;
      end else if (buffer_valid[0] && buffer_word[0] == read_word) begin
        read_source = SOURCE_BUFFER0;
      end else if (buffer_valid[1] && buffer_word[1] == read_word) begin
        read_source = SOURCE_BUFFER1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_kind <= read_kind;
    merge_word <= read_word;
    merge_bit <= read_bit;
    merge_fresh <= read_fresh;
    merge_source <= read_source;
  end

  // merge with set over clear
  logic [127:0] base;
  logic [127:0] bit_mask;
  logic [127:0] set_mask;
  logic [127:0] clear_mask;
  logic [127:0] merged;
  logic [127:0] harvested;
  logic         changed;

  assign base = ({128{merge_source[0]}} & read_data)
              | ({128{merge_source[1]}} & write_data)
              | ({128{merge_source[2]}} & buffer_data[0])
              | ({128{merge_source[3]}} & buffer_data[1]);

  assign bit_mask = 128'd1 << merge_bit;
  assign set_mask = (merge_valid && merge_kind == KIND_EVENT) ? bit_mask : '0;

  always_comb begin
    clear_mask = '0;
    if (merge_valid && merge_kind == KIND_SCAN) begin
      clear_mask = '1;
    end else if (merge_valid && merge_kind == KIND_REPLAY) begin
      clear_mask = bit_mask;
    end
  end

  assign merged = (base & ~clear_mask) | set_mask;
  assign harvested = base & clear_mask;
  assign changed = result_any || (|(set_mask & ~base));

  assign result_valid = merge_valid && merge_kind != KIND_EVENT;
  assign result_any = |harvested;
  assign result_word = merge_word;
  assign result_bits = harvested;

  // write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_word <= merge_word;
    write_data <= merged;
    write_changed <= changed;
    write_fresh <= merge_fresh;
  end

  // An unchanged word from the macro needs no write-back, unless a later op on it will
  // forward from the buffer.
  logic write_drop;
  logic write_store;

  assign write_drop = write_valid && write_fresh && !write_changed
                   && !(access_valid && access_word == write_word)
                   && !(read_valid && read_word == write_word)
                   && !(merge_valid && merge_word == write_word)
                   && !(event_valid && event_word == write_word)
                   && !(harvest_valid && harvest_word == write_word);
  assign write_store = write_valid && !write_drop;

  // buffer and reservations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      reserved <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (write_store && write_target == 1'(i)) begin
          buffer_valid[i] <= 1'b1;
        end else if (port_write && writeback_index == 1'(i)) begin
          buffer_valid[i] <= 1'b0;
        end
      end
      reserved <= reserved + 2'(port_read) - 2'(write_drop) - 2'(port_write);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (write_store && write_target == 1'(i)) begin
        buffer_word[i] <= write_word;
        buffer_data[i] <= write_data;
      end
    end
  end

  // invariants the forwarding depends on
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(merge_valid && !merge_fresh && merge_source == SOURCE_MACRO));
      assert (!(write_valid && !write_fresh && !(|write_match)));
      assert (!(write_store && !(|write_match) && (&buffer_valid)));
      assert (reserved <= 2'd2);
    end
  end

  // An urgent op that admission refuses issues once the last event op has left W and a buffer entry
  // has been written back, at most 5 cycles after it turned urgent.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (harvest_wait <= 5'(WAIT_BOUND));
    end
  end

endmodule
