module fme_tb_reg_host
  import fme_ref_pkg::*;
  import fme_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int     limit = 16;
  bit     busy = 1'b0;
  longint issued_cycle = 0;
  longint acked_cycle = 0;
  int     latency = 0;
  bit     answered = 1'b0;
  bit     aborted = 1'b0;
  int     reset_cycles = 0;
  bit     last_ack = 1'b0;
  int     longest = 0;
  int     requests = 0;
  int     acks = 0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // the port is driven and sampled at the falling edge of reg_clk, and now drives at this one,
  // for an access in the first cycle after a reset release
  task automatic access(input bit write, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                        input bit now = 1'b0);
    int waited;
    if (!now) begin
      @(negedge reg_clk);
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? wdata : $urandom;
    busy = 1'b1;
    aborted = 1'b0;
    issued_cycle = cycle;
    requests++;
    @(negedge reg_clk);
    reg_req = 1'b0;
    waited = 1;
    while (reg_ack !== 1'b1 && waited < limit && reg_rst_n === 1'b1) begin
      @(negedge reg_clk);
      waited++;
    end
    answered = reg_ack === 1'b1;
    aborted = reg_rst_n !== 1'b1;
    rdata = reg_rdata;
    latency = waited;
    acked_cycle = cycle;
    busy = 1'b0;
    if (waited > longest) begin
      longest = waited;
    end
    if (!answered && !aborted) begin
      model.error($sformatf("register %s at %h not answered in %0d reg_clk cycles", write ? "write" : "read", addr, limit));
    end
    if (answered && write && reg_rdata !== '0) begin
      model.error($sformatf("write to %h acknowledged with rdata %h", addr, reg_rdata));
    end
  endtask

  // ack is a single-cycle pulse and only answers a request
  always @(negedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reset_cycles++;
      if (reset_cycles > 2 && reg_ack !== 1'b0) begin
        model.error("reg_ack not low in register-port reset");
      end
      last_ack = 1'b0;
      acks = requests;
    end else begin
      reset_cycles = 0;
      if ($isunknown(reg_ack)) begin
        model.error("reg_ack unknown");
      end
      if (reg_ack === 1'b1 && last_ack) begin
        model.error("reg_ack high for two cycles");
      end
      if (reg_ack === 1'b1) begin
        acks++;
        if (acks > requests) begin
          model.error("reg_ack without a request");
        end
      end
      last_ack = reg_ack === 1'b1;
    end
  end

endmodule
