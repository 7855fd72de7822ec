module fme_entry_cache
  import fme_pkg::*;
#(
  parameter int SLICES = 4,
  parameter int SLICE_ID = 0,
  localparam int SLICE_W = (SLICES > 2) ? 2 : 1,
  localparam int LI_W = INDEX_W - SLICE_W,
  localparam int CMACROS = 8 / SLICES,
  localparam int SLOT_W = (CMACROS > 2) ? 10 : 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  write_prepare,
  input  logic [SLOT_W-1:0]     write_slot,
  input  logic [ENTRY_W-1:0]    write_data,
  input  logic                  write_commit,
  output logic [CMACROS-1:0]    write_room,

  input  logic                  lookup_valid,
  input  logic [LI_W-1:0]       lookup_index,
  output logic                  lookup_ready,

  output logic                  result_valid,
  output logic [LI_W-1:0]       result_index,
  output logic [ENTRY_W-1:0]    result_data,
  input  logic                  result_pop,

  output logic                  busy,

  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic [CMACROS-1:0]    bist_fail
);

  localparam int CMACRO_W = (CMACROS > 2) ? 2 : 1;
  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_W = (QUEUE_DEPTH > 2) ? 2 : 1;
  localparam int RESULT_DEPTH = 4;

  logic [CMACRO_W-1:0] write_macro;
  logic [7:0]          write_addr;
  logic [CMACRO_W-1:0] lookup_macro;
  logic [7:0]          lookup_addr;

  assign write_macro = write_slot[CMACRO_W-1:0];
  assign write_addr = write_slot[CMACRO_W +: 8];
  assign lookup_macro = lookup_index[CMACRO_W-1:0];
  assign lookup_addr = lookup_index[CMACRO_W +: 8];

  // lookup access and read stages
  logic                access_valid;
  logic [CMACRO_W-1:0] access_macro;
  logic [LI_W-1:0]     access_index;
  logic                read_valid;
  logic [CMACRO_W-1:0] read_macro;
  logic [LI_W-1:0]     read_index;

  logic [2:0]          credits;
  logic                credit_ok;
  logic                lookup_accept;
  logic [CMACROS-1:0]  queue_full;
  logic [ENTRY_W-1:0]  read_word [CMACROS];

  assign credit_ok = (credits < 3'(RESULT_DEPTH));
  assign lookup_ready = credit_ok && !queue_full[lookup_macro];
  assign lookup_accept = lookup_valid && lookup_ready;

  for (genvar m = 0; m < CMACROS; m++) begin : g_macro
    logic               macro_ce;
    logic               macro_we;
    logic [7:0]         macro_addr;
    logic [127:0]       macro_wdata;
    logic [127:0]       macro_rdata;

    logic [2:0]         count;
    logic [QUEUE_W-1:0] write_pointer;
    logic [QUEUE_W-1:0] read_pointer;
    logic [7:0]         entry_addr [QUEUE_DEPTH];
    logic [127:0]       entry_data [QUEUE_DEPTH];

    logic               read_grant;
    logic               write_grant;
    logic               commit;

    fme_sram_256x128 #(
      .GROUP    (BIST_GROUP_CACHE),
      .MACRO_ID (8 + SLICE_ID * CMACROS + m)
    ) u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .ce        (macro_ce),
      .we        (macro_we),
      .addr      (macro_addr),
      .wdata     (macro_wdata),
      .rdata     (macro_rdata),
      .bist_bus  (bist_bus),
      .bist_fail (bist_fail[m])
    );

    // reads first, unless the write queue is full
    assign queue_full[m] = (count == 3'(QUEUE_DEPTH));
    assign write_room[m] = !queue_full[m];
    assign read_grant = lookup_accept && lookup_macro == CMACRO_W'(m);
    assign write_grant = (count != 3'd0) && !read_grant;
    assign commit = write_commit && write_macro == CMACRO_W'(m);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_ce <= 1'b0;
        macro_we <= 1'b0;
        macro_addr <= '0;
      end else begin
        macro_ce <= read_grant || write_grant;
        macro_we <= write_grant;
        macro_addr <= read_grant ? lookup_addr : entry_addr[read_pointer];
      end
    end

    always_ff @(posedge clk) begin
      if (write_grant) begin
        macro_wdata <= entry_data[read_pointer];
      end
    end

    // write queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        count <= count + 3'(commit) - 3'(write_grant);
        write_pointer <= write_pointer + QUEUE_W'(commit);
        read_pointer <= read_pointer + QUEUE_W'(write_grant);
      end
    end

    // The tail entry is loaded while the event waits at the queue head, so the data
    // path does not wait for the dispatch decision.
    always_ff @(posedge clk) begin
      if (write_prepare && write_macro == CMACRO_W'(m) && !queue_full[m]) begin
        entry_addr[write_pointer] <= write_addr;
        entry_data[write_pointer] <= write_data;
      end
    end

    // forward the newest queued write, then a write at the pins
    logic [7:0]         read_addr;
    logic               queue_hit;
    logic [QUEUE_W-1:0] queue_select;
    logic               pin_hit;

    assign read_addr = read_index[CMACRO_W +: 8];

    always_comb begin
      queue_hit = 1'b0;
      queue_select = read_pointer;
      for (int age = 0; age < QUEUE_DEPTH; age++) begin
        if (3'(age) < count && entry_addr[read_pointer + QUEUE_W'(age)] == read_addr) begin
          queue_hit = 1'b1;
          queue_select = read_pointer + QUEUE_W'(age);
        end
      end
    end

    assign pin_hit = macro_ce && macro_we && macro_addr == read_addr;

    always_comb begin
      if (queue_hit) begin
        read_word[m] = entry_data[queue_select];
      end else if (pin_hit) begin
        read_word[m] = macro_wdata;
      end else begin
        read_word[m] = macro_rdata;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(commit && queue_full[m]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      access_valid <= lookup_accept;
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_macro <= lookup_macro;
    access_index <= lookup_index;
    read_macro <= access_macro;
    read_index <= access_index;
  end

  // The result queue holds the macro output registers, so the read data is registered
  // once, beside the macros. Hit and tag are judged as an entry leaves it.
  logic [2:0]         result_count;
  logic [1:0]         result_write_pointer;
  logic [1:0]         result_read_pointer;
  logic [LI_W-1:0]    result_entry_index [RESULT_DEPTH];
  logic [ENTRY_W-1:0] result_entry_data [RESULT_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      result_count <= '0;
      result_write_pointer <= '0;
      result_read_pointer <= '0;
    end else begin
      credits <= credits + 3'(lookup_accept) - 3'(result_pop);
      result_count <= result_count + 3'(read_valid) - 3'(result_pop);
      result_write_pointer <= result_write_pointer + 2'(read_valid);
      result_read_pointer <= result_read_pointer + 2'(result_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      result_entry_index[result_write_pointer] <= read_index;
      result_entry_data[result_write_pointer] <= read_word[read_macro];
    end
  end

  assign result_valid = (result_count != 3'd0);
  assign result_index = result_entry_index[result_read_pointer];
  assign result_data = result_entry_data[result_read_pointer];
  assign busy = (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(result_pop && !result_valid));
      assert (credits <= 3'(RESULT_DEPTH));
    end
  end

endmodule
