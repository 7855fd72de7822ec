module fme_bist_netlist_tb;

  import fme_tb_pkg::*;

  localparam int CYCLE_LIMIT = 20000;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         trst_n;
  logic         tms;
  logic         tdi;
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

  fme_tb_tap tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // clocks as in the functional bench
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

  // During the first run events are offered every cycle and refused, as in
  // the functional bench, so that the intake's input stages switch as they
  // would under traffic. Valid drops at the first falling edge after ready
  // rises, so at most one event is taken after the run.
  bit offering = 1'b0;

  always @(negedge clk) begin
    evt_valid <= offering && evt_ready === 1'b0;
    if (offering) begin
      evt_data <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // one stuck bit in a macro of each session, by the macro ids of the interface
  typedef struct {
    string path;
    int    id;
    int    bit_number;
    bit    value;
  } fault_t;

  fault_t faults[$] = '{
    '{"g_slice[0].u_slice.u_cache.g_macro[1].u_sram.u_macro", 9, 64, 1'b0},
    '{"g_slice[1].u_slice.u_cache.g_macro[3].u_sram.u_macro", 15, 127, 1'b1},
    '{"g_slice[0].u_slice.g_bank[2].u_bank.u_sram.u_macro", 2, 0, 1'b0},
    '{"g_slice[1].u_slice.g_bank[1].u_bank.u_sram.u_macro", 5, 101, 1'b1},
    '{"g_slice[1].u_slice.u_log.g_log[0].u_sram.u_macro", 18, 63, 1'b1},
    '{"u_rob.u_ram_high.u_macro", 21, 31, 1'b0}
  };

  int runs = 0;

  task automatic wait_ready();
    int waited = 0;
    while (evt_ready !== 1'b1 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (evt_ready !== 1'b1) begin
      model.error("evt_ready still low 4000 cycles after core reset");
    end
  endtask

  task automatic run_bist(input string name, output bit [31:0] status);
    int polls = 0;
    tap.write_start(1'b1);
    forever begin
      tap.read_status(status);
      polls++;
      if (status[1] && !status[0]) begin
        break;
      end
      if (polls >= 400) begin
        model.error($sformatf("%s: MBIST_STATUS still %h after %0d reads", name, status, polls));
        break;
      end
    end
    tap.write_start(1'b0);
    runs++;
    $display("run %s: MBIST_STATUS %h, done %0d fail %0d refused %0d first failing macro %0d, %0d cycles", name,
             status, status[1], status[2], status[3], status[8:4], status[31:16]);
    if (status[3]) begin
      model.error($sformatf("%s: start refused", name));
    end
    if (status[31:16] == 0 || status[31:16] > CYCLE_LIMIT) begin
      model.error($sformatf("%s: %0d cycles, the limit is %0d", name, status[31:16], CYCLE_LIMIT));
    end
  endtask

  initial begin
    bit [31:0] status;

    $timeformat(-9, 3, " ns", 0);
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    tap.release_reset();
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    tap.idle_from_reset();

    offering = 1'b1;
    run_bist("clean", status);
    offering = 1'b0;
    if (status[2]) begin
      model.error($sformatf("clean run reports macro %0d as failing", status[8:4]));
    end

    foreach (faults[i]) begin
      fme_macro_fault_pkg::fault_path = faults[i].path;
      fme_macro_fault_pkg::fault_bit = faults[i].bit_number;
      fme_macro_fault_pkg::fault_value = faults[i].value;
      run_bist($sformatf("fault in macro %0d, bit %0d stuck at %0d", faults[i].id, faults[i].bit_number,
                         faults[i].value), status);
      if (!status[2]) begin
        model.error($sformatf("stuck bit in macro %0d not found", faults[i].id));
      end else if (status[8:4] != faults[i].id) begin
        model.error($sformatf("macro %0d reported for the fault in macro %0d", status[8:4], faults[i].id));
      end
    end
    fme_macro_fault_pkg::fault_path = "";

    // the memories end at zero, so one more clean run passes
    run_bist("clean again", status);
    if (status[2]) begin
      model.error($sformatf("second clean run reports macro %0d as failing", status[8:4]));
    end

    if (model.errors == 0) begin
      $display("BIST PASS: %0d runs through the TAP, each fault reported with its macro", runs);
    end else begin
      $display("BIST FAIL: %0d errors in %0d runs", model.errors, runs);
    end
    $finish;
  end

  initial begin
    #400000;
    model.error("watchdog at 400 us");
    $display("BIST FAIL: %0d errors in %0d runs", model.errors, runs);
    $finish;
  end

endmodule
