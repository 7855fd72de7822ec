module fme_zeroing_tb;

  localparam int RESETS = 2;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 64;
  localparam int WAIT_LIMIT = 4000;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tdo;
  logic         evt_valid = 1'b0;
  logic         evt_ready;
  logic [127:0] evt_data = '0;
  logic         eg_tvalid;
  logic [511:0] eg_tdata;
  logic [63:0]  eg_tkeep;
  logic         eg_tlast;
  logic [31:0]  eg_tuser;
  logic         ftm_req_valid;
  logic [17:0]  ftm_req_index;
  logic [5:0]   ftm_req_tag;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [31:0]  scan_out;

  // tms stays high, so the TAP sits in Test-Logic-Reset once trst_n is released
  myeik_fme dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .eg_tvalid      (eg_tvalid),
    .eg_tready      (1'b1),
    .eg_tdata       (eg_tdata),
    .eg_tkeep       (eg_tkeep),
    .eg_tlast       (eg_tlast),
    .eg_tuser       (eg_tuser),
    .ftm_req_valid  (ftm_req_valid),
    .ftm_req_index  (ftm_req_index),
    .ftm_req_tag    (ftm_req_tag),
    .ftm_req_credit (1'b0),
    .ftm_rsp_valid  (1'b0),
    .ftm_rsp_tag    (6'd0),
    .ftm_rsp_data   (128'd0),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (8'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_in        (32'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // clocks as in the BIST netlist bench
  initial begin
    forever begin
      #0.32;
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

  // Events are offered and refused from the release until ready rises, so
  // that the intake's input stages switch as they do in the BIST power runs.
  bit offering = 1'b0;

  always @(negedge clk) begin
    evt_valid <= offering && evt_ready === 1'b0;
    if (offering) begin
      evt_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  realtime last_rise_ns;
  longint  rises = 0;

  always @(posedge clk) begin
    last_rise_ns = $realtime;
    rises++;
  end

  int failures = 0;

  // from the release of rst_n at a falling edge to the rising edge at which evt_ready rises
  task automatic release_and_wait(input int number);
    realtime released_ns;
    longint  first_rise;
    @(negedge clk);
    rst_n = 1'b1;
    released_ns = $realtime;
    first_rise = rises;
    offering = 1'b1;
    while (evt_ready !== 1'b1 && rises - first_rise < WAIT_LIMIT) begin
      @(negedge clk);
    end
    offering = 1'b0;
    if (evt_ready === 1'b1) begin
      $display("ZEROING reset %0d: from %0d to %0d ps, %0d cycles", number, longint'(released_ns * 1000.0),
               longint'(last_rise_ns * 1000.0), rises - first_rise);
    end else begin
      $display("ZEROING reset %0d: from %0d ps, evt_ready still low after %0d cycles", number,
               longint'(released_ns * 1000.0), WAIT_LIMIT);
      failures++;
    end
  endtask

  // the power-on reset, then a core reset alone once every node is known
  initial begin
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    release_and_wait(1);

    for (int number = 2; number <= RESETS; number++) begin
      repeat (IDLE_CYCLES) @(negedge clk);
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge clk);
      release_and_wait(number);
    end

    repeat (IDLE_CYCLES) @(negedge clk);
    $display("ZEROING %s: %0d resets, %0d without ready", failures == 0 ? "PASS" : "FAIL", RESETS, failures);
    $finish;
  end

endmodule
