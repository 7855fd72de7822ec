module fme_crc32
  import fme_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              term_load,
  input  logic [BEAT_W-1:0] term_data,

  input  logic              combine_load,
  input  logic [2:0]        combine_entries,

  input  logic              update,
  input  logic [2:0]        update_entries,
  input  logic              update_last,
  output logic [31:0]       packet_crc
);

  localparam int LANES = BEAT_W / ENTRY_W;
  localparam int TERMS_W = LANES * 32;
  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  typedef logic [31:0][ENTRY_W-1:0] term_rows_t;
  typedef logic [31:0][31:0] advance_rows_t;
  typedef logic [31:0][TERMS_W-1:0] combine_rows_t;

  // The matrices are worked out here at elaboration from the reflected shift register, bit 0 of
  // byte 0 first, so that no generated table has to be kept in step with the polynomial.
  function automatic logic [31:0] shift_entry(input logic [31:0] state, input logic [ENTRY_W-1:0] data);
    logic [31:0] crc;
    crc = state;
    for (int i = 0; i < ENTRY_W; i++) begin
      if (crc[0] ^ data[i]) begin
        crc = (crc >> 1) ^ POLYNOMIAL;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  function automatic term_rows_t term_rows();
    term_rows_t rows;
    logic [31:0] column;
    rows = '0;
    for (int i = 0; i < ENTRY_W; i++) begin
      column = shift_entry(32'd0, ENTRY_W'(1) << i);
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = column[j];
      end
    end
    return rows;
  endfunction

  function automatic advance_rows_t advance_rows(input int entries);
    advance_rows_t rows;
    logic [31:0] column;
    rows = '0;
    for (int i = 0; i < 32; i++) begin
      column = 32'd1 << i;
      for (int e = 0; e < entries; e++) begin
        column = shift_entry(column, '0);
      end
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = column[j];
      end
    end
    return rows;
  endfunction

  // lane k of an n-entry beat is followed by n-1-k entries, so its term is advanced that far
  function automatic combine_rows_t combine_rows(input int entries);
    combine_rows_t rows;
    advance_rows_t shift;
    rows = '0;
    for (int k = 0; k < entries; k++) begin
      shift = advance_rows(entries - 1 - k);
      for (int j = 0; j < 32; j++) begin
        rows[j][32*k +: 32] = shift[j];
      end
    end
    return rows;
  endfunction

  localparam term_rows_t TERM_ROWS = term_rows();
  localparam advance_rows_t ADVANCE_1 = advance_rows(1);
  localparam advance_rows_t ADVANCE_2 = advance_rows(2);
  localparam advance_rows_t ADVANCE_3 = advance_rows(3);
  localparam advance_rows_t ADVANCE_4 = advance_rows(4);
  localparam combine_rows_t COMBINE_1 = combine_rows(1);
  localparam combine_rows_t COMBINE_2 = combine_rows(2);
  localparam combine_rows_t COMBINE_3 = combine_rows(3);
  localparam combine_rows_t COMBINE_4 = combine_rows(4);

  // lane terms
  logic [TERMS_W-1:0] lane_terms;
  logic [TERMS_W-1:0] lane_terms_next;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < 32; j++) begin
        lane_terms_next[32*k + j] = ^(term_data[ENTRY_W*k +: ENTRY_W] & TERM_ROWS[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (term_load) begin
      lane_terms <= lane_terms_next;
    end
  end

  // beat term
  logic [31:0] beat_term;
  logic [31:0] beat_term_next;

  always_comb begin
    beat_term_next = '0;
    for (int j = 0; j < 32; j++) begin
      unique case (combine_entries)
        3'd1: beat_term_next[j] = ^(lane_terms & COMBINE_1[j]);
        3'd2: beat_term_next[j] = ^(lane_terms & COMBINE_2[j]);
        3'd3: beat_term_next[j] = ^(lane_terms & COMBINE_3[j]);
        default: beat_term_next[j] = ^(lane_terms & COMBINE_4[j]);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (combine_load) begin
      beat_term <= beat_term_next;
    end
  end

  // state update
  logic [31:0] state;
  logic [31:0] state_next;

  always_comb begin
    state_next = beat_term;
    for (int j = 0; j < 32; j++) begin
      unique case (update_entries)
        3'd1: state_next[j] = beat_term[j] ^ (^(state & ADVANCE_1[j]));
        3'd2: state_next[j] = beat_term[j] ^ (^(state & ADVANCE_2[j]));
        3'd3: state_next[j] = beat_term[j] ^ (^(state & ADVANCE_3[j]));
        default: state_next[j] = beat_term[j] ^ (^(state & ADVANCE_4[j]));
      endcase
    end
  end

  assign packet_crc = ~state_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '1;
    end else if (update) begin
      if (update_last) begin
        state <= '1;
      end else begin
        state <= state_next;
      end
    end
  end

endmodule
