module fme_tap
  import fme_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tap_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        start_level,
  input  logic        busy,
  input  logic        done,
  input  logic        fail,
  input  logic        refused,
  input  logic [4:0]  first_fail,
  input  logic [15:0] cycles
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  // controller state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  logic select_idcode;
  logic select_ctrl;
  logic select_status;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_ctrl = instruction == IR_MBIST_CTRL;
  assign select_status = instruction == IR_MBIST_STATUS;

  // status from the core clock
  logic busy_sync;
  logic done_sync;
  logic refused_sync;

  fme_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     ({refused, done, busy}),
    .q     ({refused_sync, done_sync, busy_sync})
  );

  // the core holds these while done is high
  // The status bits take one more stage, so that done reads 1 from the same
  // edge on which the result fields are loaded.
  logic        held_busy;
  logic        held_done;
  logic        held_refused;
  logic        held_fail;
  logic [4:0]  held_first_fail;
  logic [15:0] held_cycles;

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      held_busy <= 1'b0;
      held_done <= 1'b0;
      held_refused <= 1'b0;
    end else begin
      held_busy <= busy_sync;
      held_done <= done_sync;
      held_refused <= refused_sync;
    end
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      held_fail <= 1'b0;
      held_first_fail <= 5'd0;
      held_cycles <= 16'd0;
    end else if (done_sync) begin
      held_fail <= fail;
      held_first_fail <= first_fail;
      held_cycles <= cycles;
    end
  end

  // data registers
  logic [31:0] dr_shift;
  logic [7:0]  mbist_ctrl;
  logic [31:0] status_word;

  assign status_word = {held_cycles, 7'd0, held_first_fail, held_refused, held_fail, held_done, held_busy};

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_status) begin
        dr_shift <= status_word;
      end else if (select_ctrl) begin
        dr_shift <= {24'd0, mbist_ctrl};
      end else begin
        dr_shift <= 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode || select_status) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_ctrl) begin
        dr_shift[7:0] <= {tdi, dr_shift[7:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n || state == TEST_LOGIC_RESET) begin
      mbist_ctrl <= 8'd0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      mbist_ctrl <= dr_shift[7:0];
    end
  end

  assign start_level = mbist_ctrl[0];

  // test data out on the falling edge
  always_ff @(negedge tck) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
