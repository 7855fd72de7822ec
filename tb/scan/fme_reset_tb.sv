module fme_reset_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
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
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [31:0]  scan_out;

  always #0.32 clk = ~clk;
  always #2 reg_clk = ~reg_clk;
  always #10 tck = ~tck;

  // The receiver is held not ready, so that no unknown valid is cleared by a handshake.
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
    .eg_tready      (1'b0),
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
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_in        (32'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // control outputs, sampled half a period after their clock's launching edge
  bit core_checked = 1'b0;
  bit port_checked = 1'b0;
  bit tap_checked = 1'b0;
  int samples = 0;
  int unknown = 0;
  int acks = 0;
  int accepted = 0;
  int tdo_ones = 0;

  task automatic sample(string name, logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $error("%s is unknown at %0.2f ns", name, $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    accepted += evt_valid === 1'b1 && evt_ready === 1'b1;
  end

  always @(negedge clk) begin
    if (core_checked) begin
      sample("evt_ready", 64'(evt_ready));
      sample("eg_tvalid", 64'(eg_tvalid));
      sample("eg_tlast", 64'(eg_tlast));
      sample("eg_tkeep", eg_tkeep);
      sample("ftm_req_valid", 64'(ftm_req_valid));
    end
  end

  always @(negedge reg_clk) begin
    acks += reg_ack === 1'b1;
    if (port_checked) begin
      sample("reg_ack", 64'(reg_ack));
    end
  end

  always @(posedge tck) begin
    tdo_ones += tdo === 1'b1;
    if (tap_checked) begin
      sample("tdo", 64'(tdo));
    end
  end

  // host
  task automatic access(bit write, bit [7:0] addr, bit [31:0] data);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 32 && reg_ack !== 1'b1; wait_cycles++) begin
      @(negedge reg_clk);
    end
  endtask

  task automatic send_events(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      evt_valid = 1'b1;
      evt_data = {2'd1, 18'(i * 7), 108'(i)};
    end
    @(negedge clk);
    evt_valid = 1'b0;
  endtask

  task automatic tap_step(bit mode, bit data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  // IDCODE out of the data register
  task automatic read_idcode();
    for (int i = 0; i < 5; i++) begin
      tap_step(1'b1, 1'b0);
    end
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  initial begin
    // every reset from power-up, held for four tck cycles
    #80;
    core_checked = 1'b1;
    port_checked = 1'b1;
    tap_checked = 1'b1;

    // released apart and off the clock edges
    #121.3 trst_n = 1'b1;
    #9.1 reg_rst_n = 1'b1;
    #17.7 rst_n = 1'b1;

    // zeroing, then traffic in every domain
    #720;
    access(1'b0, 8'h04, 32'd0);
    access(1'b1, 8'h10, 32'd1);
    access(1'b0, 8'h18, 32'd0);
    send_events(40);
    read_idcode();

    // each reset alone, in mid-traffic
    fork
      send_events(200);
      begin
        #30.1 rst_n = 1'b0;
        #12.9 rst_n = 1'b1;
      end
    join
    #720;
    access(1'b0, 8'h04, 32'd0);

    fork
      access(1'b1, 8'h10, 32'd1);
      begin
        #5.3 reg_rst_n = 1'b0;
        #9.5 reg_rst_n = 1'b1;
      end
    join
    #50;
    access(1'b0, 8'h18, 32'd0);

    fork
      read_idcode();
      begin
        #212.7 trst_n = 1'b0;
        #31.1 trst_n = 1'b1;
      end
    join
    read_idcode();
    #100;

    $display("%0d register acks, %0d events accepted, %0d ones on tdo", acks, accepted, tdo_ones);
    if (unknown == 0) begin
      $display("RESET PASS: %0d samples of the control outputs after every reset, none unknown", samples);
    end else begin
      $error("RESET FAIL: %0d of %0d samples unknown", unknown, samples);
    end
    $finish;
  end

endmodule
