module fme_change_log
  import fme_pkg::*;
#(
  parameter int SLICES = 4,
  parameter int SLICE_ID = 0,
  localparam int SLICE_W = (SLICES > 2) ? 2 : 1,
  localparam int LI_W = INDEX_W - SLICE_W,
  localparam int LOGS = 4 / SLICES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  append_valid,
  input  logic [INDEX_W-1:0]    append_index,
  input  logic [1:0]            append_op,
  input  logic [EPOCH_W-1:0]    epoch,
  input  logic                  marker,

  input  logic                  pass_start,
  input  logic                  replay_start,
  input  logic                  replay_end,
  output logic                  held,
  output logic                  wrapped,

  output logic                  record_valid,
  output logic [LI_W-1:0]       record_index,
  input  logic                  record_pop,
  output logic                  reader_busy,

  input  logic [BIST_BUS_W-1:0] bist_bus,
  output logic [LOGS-1:0]       bist_fail
);

  localparam int RING = 256 * LOGS;
  localparam int POSITION_W = (LOGS > 1) ? 9 : 8;
  localparam int COUNT_W = POSITION_W + 1;
  localparam int FIFO_DEPTH = 4;
  localparam int RECORD_USED = INDEX_W + 2 + EPOCH_W;

  function automatic int macro_of(input logic [POSITION_W-1:0] position);
    macro_of = (LOGS > 1) ? int'(position[POSITION_W-1]) : 0;
  endfunction

  logic [POSITION_W-1:0] tail;
  logic [POSITION_W-1:0] window_start;
  logic [COUNT_W-1:0]    append_count;
  logic                  append_now;
  logic [COUNT_W-1:0]    count_after;

  logic                  reader_active;
  logic [POSITION_W-1:0] read_position;
  logic [COUNT_W-1:0]    read_left;
  logic                  read_issue;
  logic [2:0]            credits;

  assign append_now = append_valid && !held;
  assign count_after = (append_count > COUNT_W'(RING)) ? append_count
                                                       : append_count + COUNT_W'(append_now);

  // tail, window and hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      window_start <= '0;
      append_count <= '0;
      held <= 1'b0;
      wrapped <= 1'b0;
    end else begin
      if (append_now) begin
        tail <= tail + POSITION_W'(1);
      end
      // Events during a replay set their bits but append nothing, so they lie in no window. The count
      // is set past the ring at replay end, and a replay before the next pass then scans the bitmap.
      if (pass_start) begin
        window_start <= tail;
        append_count <= COUNT_W'(append_now);
      end else if (replay_end) begin
        append_count <= COUNT_W'(RING + 1);
      end else begin
        append_count <= count_after;
      end
      if (marker) begin
        held <= 1'b1;
        wrapped <= (count_after > COUNT_W'(RING));
      end else if (replay_end) begin
        held <= 1'b0;
      end
    end
  end

  // replay reader
  assign read_issue = reader_active && (credits < 3'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
      read_position <= '0;
      read_left <= '0;
    end else if (replay_start) begin
      reader_active <= !wrapped && (append_count != '0);
      read_position <= window_start;
      read_left <= append_count;
    end else if (replay_end) begin
      reader_active <= 1'b0;
    end else if (read_issue) begin
      read_position <= read_position + POSITION_W'(1);
      read_left <= read_left - COUNT_W'(1);
      if (read_left == COUNT_W'(1)) begin
        reader_active <= 1'b0;
      end
    end
  end

  // macros
  logic        access_valid;
  logic        read_valid;
  logic [63:0] macro_rdata [LOGS];

  for (genvar l = 0; l < LOGS; l++) begin : g_log
    logic                   macro_ce;
    logic                   macro_we;
    logic [7:0]             macro_addr;
    logic [RECORD_USED-1:0] macro_wdata;
    logic                   select_append;
    logic                   select_read;

    assign select_append = append_now && macro_of(tail) == l;
    assign select_read = read_issue && macro_of(read_position) == l;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_ce <= 1'b0;
        macro_we <= 1'b0;
        macro_addr <= '0;
      end else begin
        macro_ce <= select_append || select_read;
        macro_we <= select_append;
        macro_addr <= select_append ? tail[7:0] : read_position[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (select_append) begin
        macro_wdata <= {epoch, append_op, append_index};
      end
    end

    fme_sram_256x64 #(
      .GROUP    (BIST_GROUP_LOG),
      .MACRO_ID (16 + SLICE_ID * LOGS + l)
    ) u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .ce        (macro_ce),
      .we        (macro_we),
      .addr      (macro_addr),
      .wdata     ({{(LOG_W - RECORD_USED){1'b0}}, macro_wdata}),
      .rdata     (macro_rdata[l]),
      .bist_bus  (bist_bus),
      .bist_fail (bist_fail[l])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      access_valid <= read_issue;
      read_valid <= access_valid;
    end
  end

  // record queue, loaded straight from the macro output
  logic [LI_W-1:0] fifo_index [FIFO_DEPTH];
  logic [2:0]      fifo_count;
  logic [1:0]      fifo_write_pointer;
  logic [1:0]      fifo_read_pointer;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]     record_word;
  /* verilator lint_on UNUSEDSIGNAL */

  if (LOGS > 1) begin : g_select
    logic access_macro;
    logic read_macro;

    always_ff @(posedge clk) begin
      access_macro <= read_position[POSITION_W-1];
      read_macro <= access_macro;
    end

    assign record_word = read_macro ? macro_rdata[1] : macro_rdata[0];
  end else begin : g_single
    assign record_word = macro_rdata[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      credits <= '0;
    end else begin
      fifo_count <= fifo_count + 3'(read_valid) - 3'(record_pop);
      fifo_write_pointer <= fifo_write_pointer + 2'(read_valid);
      fifo_read_pointer <= fifo_read_pointer + 2'(record_pop);
      credits <= credits + 3'(read_issue) - 3'(record_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      fifo_index[fifo_write_pointer] <= record_word[INDEX_W-1:SLICE_W];
    end
  end

  assign record_valid = (fifo_count != 3'd0);
  assign record_index = fifo_index[fifo_read_pointer];
  assign reader_busy = reader_active || access_valid || read_valid || record_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(append_now && read_issue));
      assert (!(record_pop && !record_valid));
    end
  end

endmodule
