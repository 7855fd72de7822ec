module fme_scan_tb;

  localparam int CHAINS = 32;
  localparam int MAX_CYCLES = 4096;
  localparam int TAIL = 256;

  // every clock pin follows one tester clock in shift
  logic              tester_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              tdo;
  logic              evt_ready;
  logic              eg_tvalid;
  logic [511:0]      eg_tdata;
  logic [63:0]       eg_tkeep;
  logic              eg_tlast;
  logic [31:0]       eg_tuser;
  logic              ftm_req_valid;
  logic [17:0]       ftm_req_index;
  logic [5:0]        ftm_req_tag;
  logic              reg_ack;
  logic [31:0]       reg_rdata;

  myeik_fme dut (
    .clk            (tester_clock),
    .rst_n          (1'b1),
    .reg_clk        (tester_clock),
    .reg_rst_n      (1'b1),
    .tck            (tester_clock),
    .trst_n         (1'b1),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .evt_valid      (1'b0),
    .evt_ready      (evt_ready),
    .evt_data       (128'd0),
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
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (8'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .test_mode      (1'b1)
  );

  // expected chains, from the layout
  int expected_cycles [CHAINS];
  int expected_flops [CHAINS];
  int polarity [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    flops;
    int    cycles;
    int    inverted;
    int    count;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE with the chains of the layout");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    for (int k = 0; k < CHAINS; k++) begin
      expected_cycles[k] = -1;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d %d", chain, flops, cycles, inverted) == 4) begin
      expected_flops[chain] = flops;
      expected_cycles[chain] = cycles;
      polarity[chain] = inverted;
      longest = cycles > longest ? cycles : longest;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $fatal(1, "%s lists %0d chains, not %0d", path, count, CHAINS);
    end
  endtask

  // shift
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] sampled [MAX_CYCLES];
  int                total;

  task automatic shift();
    for (int cycle = 0; cycle < total; cycle++) begin
      pattern[cycle] = $urandom;
      #2 scan_in = pattern[cycle];
      #1 sampled[cycle] = scan_out;
      #1 tester_clock = 1'b1;
      #4 tester_clock = 1'b0;
    end
  endtask

  function automatic bit fits(int chain, int lag, int inverted);
    for (int cycle = lag; cycle < total; cycle++) begin
      if (sampled[cycle][chain] !== (pattern[cycle - lag][chain] ^ inverted[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The lag is searched only to describe a failure.
  function automatic string measured(int chain);
    for (int lag = 1; lag < total - TAIL / 2; lag++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (fits(chain, lag, inverted)) begin
          return $sformatf("it shifts in %0d cycles, %s", lag, inverted ? "inverted" : "true");
        end
      end
    end
    return "no length fits what came out";
  endfunction

  initial begin
    int failed;
    int unknown;

    read_chains();
    total = longest + TAIL;
    if (total > MAX_CYCLES) begin
      $fatal(1, "chains of %0d cycles exceed the bench's %0d", longest, MAX_CYCLES - TAIL);
    end
    shift();

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      unknown = 0;
      for (int cycle = expected_cycles[k]; cycle < total; cycle++) begin
        unknown += $isunknown(sampled[cycle][k]);
      end
      if (fits(k, expected_cycles[k], polarity[k])) begin
        $display("chain %2d: %0d flops, %0d shift cycles, %0d bits out as shifted in", k, expected_flops[k],
                 expected_cycles[k], total - expected_cycles[k]);
      end else begin
        failed++;
        $error("chain %0d: expected %0d shift cycles, %s; %0d unknown bits at scan_out[%0d]", k,
               expected_cycles[k], measured(k), unknown, k);
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS: %0d chains over %0d shift cycles", CHAINS, total);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
