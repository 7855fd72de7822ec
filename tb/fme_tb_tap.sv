module fme_tb_tap
  import fme_ref_pkg::*;
  import fme_tb_pkg::*;
(
  input  logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  bit [3:0] instruction = IR_IDCODE;
  bit [7:0] control = '0;
  bit       pauses = 1'b1;

  // falling edges of tck, so the rising edge that follows a falling edge has its number
  longint   falls = 0;
  longint   update_edge = 0;

  always @(negedge tck) begin
    falls++;
  end

  initial begin
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic release_reset();
    @(negedge tck);
    trst_n = 1'b1;
    instruction = IR_IDCODE;
    control = '0;
  endtask

  // trst_n alone part way into a scan, with the next access in the first tck cycle after release
  task automatic reset_in_scan(input int bits_before);
    bit unused;
    walk(1'b1);
    walk(1'b0);
    walk(1'b0);
    for (int i = 0; i < bits_before; i++) begin
      step(1'b0, 1'b1, unused);
    end
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b0;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    instruction = IR_IDCODE;
    control = '0;
    @(posedge tck);
  endtask

  // trst_n alone for some tck cycles from a falling edge, with tms low, so that the rising edge after the
  // release already moves the controller on to run-test/idle
  task automatic reset_alone(input int low_cycles);
    @(negedge tck);
    trst_n = 1'b0;
    tms = 1'b0;
    tdi = 1'b0;
    for (int k = 0; k < low_cycles; k++) begin
      @(posedge tck);
      if (k > 0 && tdo !== 1'b0) begin
        model.error($sformatf("tdo reads %b at the rising edge %0d after trst_n fell", tdo, k + 1));
      end
      @(negedge tck);
    end
    trst_n = 1'b1;
    instruction = IR_IDCODE;
    control = '0;
  endtask

  // tms and tdi change at the falling edge, and tdo is sampled at the rising edge
  task automatic step(input bit mode, input bit data, output bit sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo === 1'b1;
  endtask

  task automatic walk(input bit mode);
    bit unused;
    step(mode, 1'b0, unused);
  endtask

  // test-logic-reset, then run-test/idle
  task automatic reset_logic();
    repeat (5) walk(1'b1);
    walk(1'b0);
    instruction = IR_IDCODE;
    control = '0;
  endtask

  task automatic idle_from_reset();
    walk(1'b0);
  endtask

  // shift bits and leave by exit1, resting in pause part way now and then
  task automatic shift_bits(input int width, input bit [31:0] value, output bit [31:0] captured);
    int pause_at;
    captured = '0;
    pause_at = pauses && $urandom_range(3) == 0 ? $urandom_range(width - 2) : -1;
    for (int i = 0; i < width; i++) begin
      step(i == width - 1 || i == pause_at, value[i], captured[i]);
      if (i == pause_at) begin
        walk(1'b0);
        repeat ($urandom_range(2)) walk(1'b0);
        walk(1'b1);
        walk(1'b0);
      end
    end
  endtask

  // from run-test/idle or an update state, and without park the next scan must follow at once
  task automatic scan_ir(input bit [3:0] code, output bit [3:0] captured, input bit park = 1'b1);
    bit [31:0] bits;
    walk(1'b1);
    walk(1'b1);
    walk(1'b0);
    walk(1'b0);
    shift_bits(4, {28'd0, code}, bits);
    captured = bits[3:0];
    walk(1'b1);
    if (park) begin
      walk(1'b0);
    end
    instruction = code;
    if (captured !== 4'b0001) begin
      model.error($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic scan_dr(input int width, input bit [31:0] value, output bit [31:0] captured);
    walk(1'b1);
    walk(1'b0);
    walk(1'b0);
    shift_bits(width, value, captured);
    walk(1'b1);
    walk(1'b0);
  endtask

  task automatic read_idcode(output bit [31:0] value);
    bit [3:0] captured;
    if (instruction != IR_IDCODE) begin
      scan_ir(IR_IDCODE, captured, $urandom_range(1));
    end
    scan_dr(32, '0, value);
  endtask

  // MBIST_CTRL captures its own value, and bits 7:1 are stored with no function
  task automatic write_start(input bit level);
    bit [3:0] captured;
    bit [31:0] previous;
    bit [7:0] value;
    if (instruction != IR_MBIST_CTRL) begin
      scan_ir(IR_MBIST_CTRL, captured, $urandom_range(1));
    end
    value = {$urandom_range(127), level};
    scan_dr(8, {24'd0, value}, previous);
    update_edge = falls;
    if (previous[7:0] !== control) begin
      model.error($sformatf("MBIST_CTRL captured %h, it holds %h", previous[7:0], control));
    end
    control = value;
  endtask

  task automatic read_status(output bit [31:0] value);
    bit [3:0] captured;
    if (instruction != IR_MBIST_STATUS) begin
      scan_ir(IR_MBIST_STATUS, captured, $urandom_range(1));
    end
    scan_dr(32, '0, value);
  endtask

  // run-test/idle until the given rising edge, or until the edge count is a multiple of four, at which tck and
  // the core clock are in the same phase again
  task automatic idle_until(input longint target);
    while (falls < target) begin
      walk(1'b0);
    end
  endtask

  task automatic align();
    while (falls % 4 != 0) begin
      walk(1'b0);
    end
  endtask

  // MBIST_STATUS captured at a given rising edge, three edges into its scan
  task automatic read_status_at(input longint target, output bit [31:0] value);
    bit [3:0] captured;
    if (instruction != IR_MBIST_STATUS) begin
      scan_ir(IR_MBIST_STATUS, captured);
    end
    if (falls > target - 3) begin
      model.error($sformatf("MBIST_STATUS capture asked for at tck edge %0d, edge %0d has passed", target, falls));
    end
    idle_until(target - 3);
    scan_dr(32, '0, value);
  endtask

  // a one-bit register that captures 0
  task automatic check_bypass(input bit [3:0] code);
    bit [3:0] captured;
    bit [31:0] pattern;
    bit [31:0] seen;
    scan_ir(code, captured, $urandom_range(1));
    pattern = $urandom;
    scan_dr(32, pattern, seen);
    if (seen !== {pattern[30:0], 1'b0}) begin
      model.error($sformatf("instruction %b: bypass shifted %h for %h", code, seen, pattern));
    end
  endtask

endmodule
